# ============================================================================
# metal_eco.tcl : functional change in metal on a routed base
# ============================================================================

# The change file names the spares put to use and the pins they join. Cells
# stay where they are and keep their masters, so only the nets whose pins
# change are routed again. The session loads the slow corner alone.
source flow/open.tcl

set base_odb    [setting ECO_BASE build/flow/8_final.odb]
set base_chains [setting ECO_BASE_CHAINS build/flow/reports/5_scan_chains.txt]
set change      [setting ECO_CHANGE eco/commit_deferred.tcl]
set target      [setting ECO_TO 7_eco]
set eco_route_iterations [setting ECO_ROUTE_ITERATIONS 20]
set ::clock_tree_built 1

read_views
read_db $base_odb
read_flow_sdc $func_sdc
source $platform_dir/setRC.tcl
source flow/layer_rc.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
file mkdir $build_dir/reports
set block [ord::get_db_block]
source $change

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {/ \\/ [ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

proc eco_iterm {name} {
  if {![regexp {^(.+)/([A-Z0-9_]+)$} $name -> inst_name pin]} {
    error "ECO: $name is not INST/PIN"
  }
  set iterm [[eco_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: no pin $name"
  }
  return $iterm
}

# ----------------------------------------------------------------------------
# Base state
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  set placed([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set base_insts [llength [$block getInsts]]

# Pin references resolve on the base, before any pin moves
set nets [dict create]
foreach {inst_name pin reference} $eco_connections {
  if {[string match new:* $reference] || [dict exists $nets $reference]} {
    continue
  }
  set net [[eco_iterm $reference] getNet]
  if {$net eq "NULL"} {
    error "ECO: $reference is on no net"
  }
  dict set nets $reference $net
}
foreach {spare next enable} $eco_scan {
  dict set nets $next/SCD [[eco_iterm $next/SCD] getNet]
  dict set nets $enable [[eco_iterm $enable] getNet]
}

# ----------------------------------------------------------------------------
# Spares released
# ----------------------------------------------------------------------------

foreach name $spare_used {
  set inst [eco_inst $name]
  if {![string match spare_* $name]} {
    error "ECO: $name in spare_used is no spare cell"
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      $net setDoNotTouch 0
    }
  }
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

set touched [dict create]
proc join_pin {iterm net} {
  global touched
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  dict set touched [$net getName] $net
}

foreach {inst_name pin reference} $eco_connections {
  set iterm [eco_iterm $inst_name/$pin]
  if {[string match new:* $reference]} {
    set name [string range $reference 4 end]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
  } else {
    set net [dict get $nets $reference]
  }
  if {![string match spare_* $inst_name] && [$iterm isOutputSignal]} {
    error "ECO: $inst_name/$pin would lose its net"
  }
  join_pin $iterm $net
}

# The spare register takes the scan input of the register after it and
# feeds that register's scan input from its own output
foreach {spare next enable} $eco_scan {
  join_pin [eco_iterm $spare/SCD] [dict get $nets $next/SCD]
  join_pin [eco_iterm $spare/SCE] [dict get $nets $enable]
  join_pin [eco_iterm $next/SCD] [[eco_iterm $spare/Q] getNet]
}

# Liberty's fanout limit of eight holds on every joined net
dict for {name net} $touched {
  set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
  if {$loads > 8 && ![regexp {^spare_g[0-9]+_(low_[0-9]+|high)$} $name]} {
    error "ECO: $name has $loads loads"
  }
}

# The tie nets keep the group's other cells
dict for {name net} $touched {
  if {[regexp {^spare_g[0-9]+_(low_[0-9]+|high)$} $name]} {
    $net setDoNotTouch 1
  }
}

# Every input of a used spare must have left its tie net
foreach name $spare_used {
  foreach iterm [[eco_inst $name] getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {$net eq "NULL"} {
      error "ECO: [$iterm getName] is on no net"
    }
    if {[string match spare_*_low_* [$net getName]] || [string match spare_*_high [$net getName]]} {
      error "ECO: $name/[[$iterm getMTerm] getName] is still on [$net getName]"
    }
  }
}

# ----------------------------------------------------------------------------
# Cells unchanged
# ----------------------------------------------------------------------------

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists placed($name)]
      || $placed($name) ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    lappend changed $name
  }
}
if {[llength $changed] || [llength [$block getInsts]] != $base_insts} {
  error "ECO: cells changed: [lrange $changed 0 9]"
}

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO $target: [llength $spare_used] spares used, [dict size $touched] nets routed again"
global_route -end_incremental

# A long new net can break the antenna rule on its way to a gate. Jumpers
# to a higher layer mend it on the global route, since a diode would be a
# new cell.
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin 30 -jumper_only

# The detailed router reroutes every net in a region it opens, wire type
# FIXED or not. Every other routed net is therefore held as special wiring
# of its own net while the touched nets are routed, and freed again after.
# Nets named in eco_release are left to the router with the touched ones.
if {![info exists eco_release]} {
  set eco_release {}
}

# The raw wire data, opcodes and operands, is the wire's signature
proc wire_signature {wire} {
  set signature {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend signature [$wire getOpcode $index] [$wire getData $index]
  }
  return $signature
}

# The path iterator skips the router's patches, which the decoder places
# at the point before them, with their offsets in the raw data
set rect_opcode 14
proc wire_patches {wire} {
  global rect_opcode
  set offsets {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == $rect_opcode} {
      lappend offsets [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}]
    }
  }
  set patches {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set point {0 0}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      lassign $point x y
      lassign [lindex $offsets [llength $patches]] x0 y0 x1 y1
      lappend patches [list [$decoder getLayer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    }
  }
  if {[llength $patches] != [llength $offsets]} {
    error "ECO: [llength $offsets] patches in the data, [llength $patches] decoded"
  }
  return $patches
}

set held [dict create]
set held_boxes 0
set released {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  if {[string map {\\ ""} [$net getName]] in $eco_release} {
    lappend released [$net getName]
    continue
  }
  set wire [$net getWire]
  dict set held [$net getName] [list $net $wire [wire_signature $wire]]
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr held_boxes
    }
  }
  foreach patch [wire_patches $wire] {
    odb::dbSBox_create $swire {*}$patch NONE
    incr held_boxes
  }
  $wire detach
  $net setSpecial
  $net clearGuides
}
if {[llength $released] != [llength $eco_release]} {
  error "ECO: eco_release names [llength $eco_release] nets, [llength $released] of them routed"
}
puts "ECO $target: [dict size $held] nets held with $held_boxes shapes, [llength $released] released"

# Pin access of the base is kept: run on the held nets it stops in the
# database update
detailed_route -output_drc $build_dir/reports/${target}_drc.rpt -or_seed $route_seed -verbose 1 -no_pin_access \
  -droute_end_iter $eco_route_iterations
if {[file size $build_dir/reports/${target}_drc.rpt] > 0} {
  error "ECO: detailed routing left violations, see $build_dir/reports/${target}_drc.rpt"
}

set moved {}
# The router writes the held shapes back as wire of their nets, which the
# detached wire of the base replaces
dict for {name item} $held {
  lassign $item net wire signature
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $wire attach $net
  if {[$net getWire] eq "NULL" || [wire_signature [$net getWire]] ne $signature} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "ECO: [llength $moved] held nets changed: [lrange $moved 0 9]"
}

connect_supplies
check_placement -verbose
check_antennas -report_file $build_dir/reports/${target}_antennas.txt
if {[check_antennas] != 0} {
  error "ECO: antenna violations on the rerouted nets"
}

sta::redirect_file_begin $build_dir/reports/${target}_nets.txt
dict for {name net} [lsort -stride 2 $touched] {
  set loads {}
  foreach iterm [$net getITerms] {
    lappend loads [$iterm getName]
  }
  puts [format "%-40s %s" $name [join [lsort $loads] " "]]
}
sta::redirect_file_end

# ----------------------------------------------------------------------------
# Scan chain report
# ----------------------------------------------------------------------------

# Each register of a chain is found by walking its scan inputs back through
# buffers and lockup latches to the chain's scan_in pad buffer
proc chain_of {inst} {
  for {set step 0} {$step < 100000} {incr step} {
    set pin [expr {[$inst findITerm SCD] ne "NULL" ? "SCD" : ([$inst findITerm A] ne "NULL" ? "A" : "D")}]
    set net [[$inst findITerm $pin] getNet]
    if {[regexp {^scan_in_buffered_(\d+)$} [$net getName] -> chain]} {
      return $chain
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "ECO: no driver on [$net getName] behind [$inst getName]"
    }
    set inst $driver
  }
  error "ECO: no chain start behind [$inst getName]"
}

set added [dict create]
foreach {spare next enable} $eco_scan {
  dict incr added [chain_of [eco_inst $spare]]
}
set channel [open $base_chains]
set lines [split [string trimright [read $channel]] "\n"]
close $channel
set out [open $build_dir/reports/5_scan_chains.txt w]
foreach line $lines {
  if {[regexp {^(\d+)(\s+)(\d+)(.*)$} $line -> chain gap count rest] && [dict exists $added $chain]} {
    set line [format "%s%s%d%s" $chain $gap [expr {$count + [dict get $added $chain]}] $rest]
  }
  puts $out $line
}
close $out
dict for {chain count} $added {
  puts "ECO $target: chain $chain gains $count register"
}

write_checkpoint $target
