# ============================================================================
# 7_eco.tcl : hold repair on the routed database
# ============================================================================

# The hold plans of 7_eco_plan.tcl, one for each mode and corner, are merged
# into one chain of delay cells for each endpoint, as long as the endpoint's
# setup slack at the slow corner allows. Setup is then repaired by sizing on
# the same extracted parasitics, and the changed nets are routed again. The
# session loads the slow corner alone.
source flow/open.tcl

set source [setting ECO_FROM 7_route]
set target [setting ECO_TO 7_eco]
set ::clock_tree_built 1
open_checkpoint $source
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
file mkdir $build_dir/reports
set block [ord::get_db_block]
source flow/extract.tcl
read_spef -corner slow [corner_spef $build_dir/$source slow]

# ----------------------------------------------------------------------------
# Hold plan
# ----------------------------------------------------------------------------

set counts [dict create]
foreach file [lsort [glob $build_dir/${target}_plan_*_*.txt]] {
  if {![regexp {_plan_([a-z]+)_([a-z]+)\.txt$} $file -> mode corner]} {
    error "ECO: plan file $file has no mode and corner"
  }
  set step [dict get $eco_delay_per_cell $corner]
  set channel [open $file]
  foreach line [split [string trim [read $channel]] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign $line name hold
    set count [expr {int(ceil(($eco_hold_margin - $hold) / $step))}]
    if {![dict exists $counts $name] || [dict get $counts $name] < $count} {
      dict set counts $name $count
    }
  }
  close $channel
}

proc setup_slack {pin} {
  set paths [find_timing_paths -path_delay max -to $pin]
  if {![llength $paths]} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

report_worst_slack -max
sta::redirect_file_begin $build_dir/reports/${target}_fixes.txt
set plan {}
dict for {name count} $counts {
  set room [setup_slack [get_pins $name]]
  set limit [expr {int(floor(($room - $eco_setup_reserve) / [dict get $eco_delay_per_cell slow]))}]
  if {$count > $limit} {
    puts [format "%-60s needs %d cells, setup allows %d" $name $count $limit]
    set count [expr {max($limit, 0)}]
  }
  if {$count > 0} {
    lappend plan [list $name $count]
    puts [format "%-60s %d cells" $name $count]
  }
}
sta::redirect_file_end
puts "ECO $target: [dict size $counts] endpoints below the hold margin, [llength $plan] get delay cells"

# ----------------------------------------------------------------------------
# Delay chains
# ----------------------------------------------------------------------------

# Plain filler makes room for the new cells. Decaps stay where detailed
# routing saw them.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    odb::dbInst_destroy $inst
  }
}
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
global_route -start_incremental

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "ECO: net [$net getName] has no driver"
}

set master [[ord::get_db] findMaster $eco_delay_cell]
set diode_master [[ord::get_db] findMaster $antenna_diode]
set changed {}

# Names go on from an earlier round's cells
set number 0
while {[$block findInst eco_hold_$number] ne "NULL"} {
  incr number
}
set first $number
foreach item $plan {
  lassign $item name count
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set net [$iterm getNet]
  # A dont_touch net runs from an observe tap buffer to its macro pin, and a
  # cell on it would hide the cells upstream from the observer. The chain
  # goes in front of the tap buffer instead.
  if {[$net isDoNotTouch]} {
    set tap [net_driver $net]
    set inputs [lmap pin [$tap getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    if {[llength $inputs] != 1} {
      error "ECO: $name is on dont_touch net [$net getName], driven by [$tap getName] with [llength $inputs] inputs"
    }
    set iterm [lindex $inputs 0]
    set net [$iterm getNet]
  }
  set inst [$iterm getInst]
  dict set changed [$net getName] $net
  # At the pin: a macro's origin can stand far from its pins
  lassign [$iterm getAvgXY] found pin_x pin_y
  set location [expr {$found ? [list $pin_x $pin_y] : [$inst getLocation]}]
  set upstream $net
  for {set index 0} {$index < $count} {incr index} {
    set cell [odb::dbInst_create $block $master eco_hold_$number]
    set output [odb::dbNet_create $block eco_hold_net_$number]
    [$cell findITerm A] connect $upstream
    [$cell findITerm X] connect $output
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
    dict set changed [$output getName] $output
    set upstream $output
    incr number
  }
  # The chain's first input takes the old wire. A diode beside it keeps the
  # antenna ratio, which the router's repair left just over the limit at
  # these cells before.
  set diode [odb::dbInst_create $block $diode_master eco_diode_[expr {$number - 1}]]
  [$diode findITerm A] connect $net
  $diode setLocation {*}$location
  $diode setPlacementStatus PLACED
  # The fixed boundary registers are dont_touch, which also locks their pins
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $upstream
  $inst setDoNotTouch $held
}
puts "ECO $target: [expr {$number - $first}] delay cells"

# ----------------------------------------------------------------------------
# Setup repair on extracted parasitics
# ----------------------------------------------------------------------------

# Sizing and pin swaps only: buffering needs global routes of the nets it
# splits, which a routed database does not keep.
foreach inst [$block getInsts] {
  set master_of([$inst getName]) [[$inst getMaster] getName]
}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence "sizeup,swap"
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists master_of($name)] && $master_of($name) eq [[$inst getMaster] getName]} {
    continue
  }
  incr resized
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
puts "ECO $target: $resized cells sized"
report_worst_slack -max

# ----------------------------------------------------------------------------
# Slew and capacitance on extracted parasitics
# ----------------------------------------------------------------------------

# A weak driver on a long routed net (a delay cell, a tie cell beside a
# macro) breaks the slew or load limit. A strong buffer beside the driver
# takes over the net. Where the driver is as strong already, the wire itself
# is too long, and the buffer stands at the middle of the loads instead.
# Pads are judged against their own tables at sign-off and are left out.
proc electrical_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  set drivers {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+(-[\d.]+) \(VIOLATED\)} $line -> name slack]} {
      continue
    }
    set pin [sta::sta_to_db_pin [get_pins -quiet $name]]
    if {$pin eq "" || $pin eq "NULL"} {
      continue
    }
    foreach iterm [[$pin getNet] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal] && ![$master isPad] && ![$master isBlock]
          && [lsearch -exact $drivers $iterm] < 0} {
        lappend drivers $iterm
      }
    }
  }
  return $drivers
}

# The check reads the slow corner with 5% more capacitance, as margin for the
# routing that the ECO itself adds.
read_spef -corner slow [corner_spef $build_dir/$source slow_margin]
set strong [[ord::get_db] findMaster $eco_strong_buffer]
set number 0
foreach driver [electrical_drivers] {
  set net [$driver getNet]
  if {[$net isDoNotTouch]} {
    puts "ECO $target: [$net getName] is over the slew or load limit but dont_touch"
    continue
  }
  set inst [$driver getInst]
  set name "eco_drive_$number"
  while {[$block findInst $name] ne "NULL"} {
    set name "eco_drive_[incr number]"
  }
  set buffer [odb::dbInst_create $block $strong $name]
  set output [odb::dbNet_create $block "${name}_net"]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set held [[$iterm getInst] isDoNotTouch]
      [$iterm getInst] setDoNotTouch 0
      $iterm disconnect
      $iterm connect $output
      [$iterm getInst] setDoNotTouch $held
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  if {[[$inst getMaster] getName] eq $eco_strong_buffer} {
    set xs {}
    set ys {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
    }
    $buffer setLocation [expr {round(([::tcl::mathop::+ {*}$xs] + [lindex [$inst getLocation] 0]) / ([llength $xs] + 1.0))}] \
      [expr {round(([::tcl::mathop::+ {*}$ys] + [lindex [$inst getLocation] 1]) / ([llength $ys] + 1.0))}]
  } else {
    $buffer setLocation {*}[$inst getLocation]
  }
  $buffer setPlacementStatus PLACED
  dict set changed [$net getName] $net
  dict set changed [$output getName] $output
  incr number
}
puts "ECO $target: $number drivers over the slew or load limit get a buffer"

# Only the new and resized cells move. Delay cells stand at macro pins,
# among the SRAM read registers, and a read register pushed aside lost the
# access to its D pin in the router (DRT-1231).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $existing $name]
      || $master_of($name) ne [[$inst getMaster] getName]} {
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}

# A cell that moves or flips moves its pins
foreach inst [$block getInsts] {
  set placed([$inst getName]) [list {*}[$inst getLocation] [$inst getOrient]]
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {$placed([$inst getName]) eq [list {*}[$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO $target: [dict size $changed] nets routed again"
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/${target}_drc.rpt -or_seed $route_seed -verbose 1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Diodes for the nets that detailed routing left over the antenna ratio. The
# routing after a repair can break another net, so the check runs again
# until it is clean.
for {set round 0} {$round < $antenna_iterations} {incr round} {
  if {[check_antennas] == 0} {
    break
  }
  repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin 30
  detailed_placement
  detailed_route -output_drc $build_dir/reports/${target}_antenna_drc.rpt -or_seed $route_seed -verbose 1
}

filler_placement $fill_cells
connect_supplies
check_placement -verbose
check_antennas -report_file $build_dir/reports/${target}_antennas.txt

write_checkpoint $target
