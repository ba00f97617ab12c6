# ============================================================================
# check_placement.tcl : placed design against floorplan and scan targets
# ============================================================================

source flow/open.tcl

set odb_file    [setting CHECK_ODB $build_dir/5_place.odb]
set limits_file signoff/ribwort_rmsc.limits.toml

set passed  0
set failed  0
set skipped 0

proc result {status item text} {
  global passed failed skipped
  puts [format "%-5s %-22s %s" $status $item $text]
  switch $status {
    PASS { incr passed }
    FAIL { incr failed }
    SKIP { incr skipped }
  }
}

proc check {item ok text} {
  result [expr {$ok ? "PASS" : "FAIL"}] $item $text
}

if {![file exists $odb_file]} {
  result FAIL database "$odb_file is missing"
  puts "check_placement: $passed passed, $failed failed"
  exit 1
}

read_views
read_db $odb_file
set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc box_um {box} {
  return [list [dbu [$box xMin]] [dbu [$box yMin]] [dbu [$box xMax]] [dbu [$box yMax]]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# ----------------------------------------------------------------------------
# Instances by kind
# ----------------------------------------------------------------------------

set macros {}
set pads   {}
set cells  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $sram_masters} {
    lappend macros $inst
  } elseif {[$master isPad] || [$master getType] eq "COVER"} {
    lappend pads $inst
  } elseif {[$master isCore]} {
    lappend cells $inst
  }
}

# ----------------------------------------------------------------------------
# Outline and pad sites
# ----------------------------------------------------------------------------

lassign [box_um $die] die_x0 die_y0 die_x1 die_y1
set expected_height [expr {2 * ($pad_offset + $pad_depth) + $edge_sites * $pad_pitch}]
check outline [expr {abs($die_y1 - $die_y0 - $expected_height) < 0.01}] \
  [format "die %.1f x %.1f um, short edges hold %d pad sites" \
    [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $edge_sites]

set handle [open $limits_file]
set limits_lines [split [read $handle] "\n"]
close $handle

# Die area goal of the lock, from the goal table naming die_area_um2
set die_goal ""
set figure   ""
foreach line $limits_lines {
  if {[regexp {^\s*\[} $line]} {
    set figure ""
  }
  regexp {^\s*figure\s*=\s*"([^"]+)"} $line -> figure
  if {$figure eq "die_area_um2"} {
    regexp {^\s*max\s*=\s*([0-9.]+)\s*$} $line -> die_goal
  }
}
set die_area [expr {($die_x1 - $die_x0) * ($die_y1 - $die_y0)}]
if {$die_goal eq ""} {
  check die_area 0 [format "%.0f um2, no die_area_um2 goal in %s" $die_area $limits_file]
} else {
  check die_area [expr {$die_area <= $die_goal}] [format "%.0f um2 (at most %.0f)" $die_area $die_goal]
}

# ----------------------------------------------------------------------------
# Pad sides
# ----------------------------------------------------------------------------

proc pad_side {inst} {
  global die_x0 die_y0 die_x1 die_y1 pad_offset pad_depth
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set reach [expr {$pad_offset + $pad_depth + 1.0}]
  if {$x0 < $die_x0 + $reach && $x1 <= $die_x0 + $reach} { return west }
  if {$x1 > $die_x1 - $reach && $x0 >= $die_x1 - $reach} { return east }
  if {$y1 > $die_y1 - $reach} { return north }
  if {$y0 < $die_y0 + $reach} { return south }
  return core
}

proc port_of_pad {inst} {
  set iterm [$inst findITerm pad]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  foreach port [[$iterm getNet] getBTerms] {
    return [plain_name $port]
  }
  return ""
}

set side_rules {
  sen_*      west
  pclk_in    west
  ser_*      east
  oclk       east
  core_clk   north
  rst_n      north
  pclk_rst_n north
  test_mode  south
  scan_en    south
  scan_in*   south
  scan_out*  south
}

set misplaced {}
set pad_count 0
foreach inst $pads {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    continue
  }
  incr pad_count
  set side [pad_side $inst]
  set name [plain_name $inst]
  set port [port_of_pad $inst]
  if {$port ne ""} {
    set want ""
    foreach {pattern edge} $side_rules {
      if {[string match $pattern $port]} {
        set want $edge
        break
      }
    }
  } else {
    set want [dict get {n north s south w west e east} [string index [lindex [split $name _] end] 0]]
  }
  if {$want eq "" || $side ne $want} {
    lappend misplaced "$name ($port) on $side, wanted $want"
  }
}
check pad_sides [expr {[llength $misplaced] == 0 && $pad_count > 0}] \
  [expr {[llength $misplaced] ? [join $misplaced "; "] : "$pad_count pads on their edges"}]

# The sensor and serializer clocks stand at the centre of their edges
foreach {port edge} {pclk_in west oclk east} {
  foreach inst $pads {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && [port_of_pad $inst] eq $port} {
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      set offset [expr {($y0 + $y1) / 2 - ($die_y0 + $die_y1) / 2}]
      check centre_$port [expr {abs($offset) < $pad_pitch / 2}] \
        [format "%s pad %.1f um from the %s edge centre" $port $offset $edge]
    }
  }
}

# ----------------------------------------------------------------------------
# Macro plan
# ----------------------------------------------------------------------------

# unit        row  column  orientation  pin edge
set macro_rows {
  u_raw0      N    west    R0           south
  u_raw1      N    east    R0           south
  u_raw2      A2   west    MX           north
  u_raw3      A2   east    MX           north
  u_fused0    B1   west    R0           south
  u_fused1    B1   east    R0           south
  u_fused2    S    west    MX           north
  u_fused3    S    east    MX           north
}

# Weight macros one above the other east of the macro columns, pin edges
# facing west across the register gap
# unit        under       orientation  pin edge
set weight_block {
  u_weight0   core        R270         west
  u_weight1   u_weight0   R270         west
}

lassign [box_um $core] core_x0 core_y0 core_x1 core_y1
proc macro_inst {unit} {
  global macros
  foreach inst $macros {
    if {[string match "*/$unit/u_mem" [plain_name $inst]]} {
      return $inst
    }
  }
  return NULL
}

proc macro_box {unit} {
  return [box_um [[macro_inst $unit] getBBox]]
}

# Edges nearest the placed A_DOUT pins, which come out as one edge on a
# sound macro
proc pin_edges {inst} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set edges {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      continue
    }
    set x [dbu $x]
    set y [dbu $y]
    set distances [list south [expr {$y - $y0}] north [expr {$y1 - $y}] west [expr {$x - $x0}] east [expr {$x1 - $x}]]
    set nearest [lindex [lsort -stride 2 -index 1 -real $distances] 0]
    if {$nearest ni $edges} {
      lappend edges $nearest
    }
  }
  return $edges
}

foreach inst $macros {
  set pin_edge($inst) [pin_edges $inst]
}

set large_height [dbu [[[macro_inst u_raw0] getMaster] getHeight]]
set channel [expr {($core_y1 - $core_y0 - 4 * $large_height - $back_gap) / 2}]
set row_top [dict create \
  N  $core_y1 \
  A2 [expr {$core_y1 - $large_height - $channel}] \
  B1 [expr {$core_y1 - 2 * $large_height - $channel - $back_gap}] \
  S  [expr {$core_y0 + $large_height}]]
set column_x [dict create \
  west [lindex [macro_box u_raw0] 0] \
  east [lindex [macro_box u_raw1] 0]]

proc macro_state {inst orientation edge} {
  global pin_edge
  set orient [$inst getOrient]
  set faces  [join $pin_edge($inst) /]
  set ok [expr {$orient eq $orientation && $faces eq $edge && [$inst getPlacementStatus] in {FIRM LOCKED FIXED}}]
  set text [format "%s (want %s), pins face %s (want %s), %s" $orient $orientation \
    [expr {$faces eq "" ? "nowhere" : $faces}] $edge [$inst getPlacementStatus]]
  return [list $ok $text]
}

foreach {unit row column orientation edge} $macro_rows {
  set inst [macro_inst $unit]
  if {$inst eq "NULL"} {
    check macro_$unit 0 "no macro found"
    continue
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set row_ok    [expr {abs($y1 - [dict get $row_top $row]) < 0.01}]
  set column_ok [expr {abs($x0 - [dict get $column_x $column]) < 0.01}]
  lassign [macro_state $inst $orientation $edge] state_ok state
  check macro_$unit [expr {$row_ok && $column_ok && $state_ok}] \
    [format "row %s%s, %s column%s, %s" $row [expr {$row_ok ? "" : " missed"}] \
      $column [expr {$column_ok ? "" : " missed"}] $state]
}

set stack_east [tcl::mathfunc::max {*}[lmap unit {u_raw1 u_raw3 u_fused1 u_fused3} {lindex [macro_box $unit] 2}]]
foreach {unit under orientation edge} $weight_block {
  set inst [macro_inst $unit]
  if {$inst eq "NULL"} {
    check macro_$unit 0 "no macro found"
    continue
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {$under eq "core"} {
    set top_ok [expr {abs($y1 - $core_y1) < 0.01}]
    set top_text [expr {$top_ok ? "at the north core edge" : "off the north core edge"}]
  } else {
    set top_ok [expr {$y1 < [lindex [macro_box $under] 1] && abs($x0 - [lindex [macro_box $under] 0]) < 0.01}]
    set top_text [expr {$top_ok ? "below $under" : "not below $under"}]
  }
  set east_ok [expr {$x0 > $stack_east}]
  lassign [macro_state $inst $orientation $edge] state_ok state
  check macro_$unit [expr {$top_ok && $east_ok && $state_ok}] \
    [format "%s, %s, %s" $top_text \
      [expr {$east_ok ? "east of the macro columns" : "not east of the macro columns"}] $state]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Halo by the pin edge found, not by the orientation
proc halo_box {inst} {
  global halo_pin_side halo_other pin_edge
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  foreach side {west south east north} {
    set halo($side) [expr {$side eq [lindex $pin_edge($inst) 0] ? $halo_pin_side : $halo_other}]
  }
  return [list [expr {$x0 - $halo(west)}] [expr {$y0 - $halo(south)}] \
    [expr {$x1 + $halo(east)}] [expr {$y1 + $halo(north)}]]
}

proc core_halo_box {inst} {
  global core_x0 core_y0 core_x1 core_y1
  lassign [halo_box $inst] x0 y0 x1 y1
  return [list [expr {max($x0, $core_x0)}] [expr {max($y0, $core_y0)}] \
    [expr {min($x1, $core_x1)}] [expr {min($y1, $core_y1)}]]
}

set intruders {}
foreach inst $macros {
  set keep [core_halo_box $inst]
  foreach cell $cells {
    if {[overlap $keep [box_um [$cell getBBox]]]} {
      lappend intruders "[plain_name $cell] in [plain_name $inst]"
    }
  }
}
check keep_outs [expr {[llength $intruders] == 0}] \
  [expr {[llength $intruders] ? "[llength $intruders] cells: [lrange $intruders 0 4]" : "no cell within a macro halo"}]

set unblocked {}
foreach inst $macros {
  lassign [core_halo_box $inst] kx0 ky0 kx1 ky1
  set covered 0
  foreach blockage [$block getBlockages] {
    lassign [box_um [$blockage getBBox]] bx0 by0 bx1 by1
    if {![$blockage isSoft] && $bx0 <= $kx0 + 0.01 && $by0 <= $ky0 + 0.01
        && $bx1 >= $kx1 - 0.01 && $by1 >= $ky1 - 0.01} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend unblocked [plain_name $inst]
  }
}
check halo_blockages [expr {[llength $unblocked] == 0}] \
  [expr {[llength $unblocked] ? "no blockage over $unblocked" : "every macro halo is blocked"}]

# ----------------------------------------------------------------------------
# Bands and regions
# ----------------------------------------------------------------------------

set west_x0  {}
set west_x1  {}
set east_x0  {}
set stack_x1 {}
foreach {unit row column orientation edge} $macro_rows {
  lassign [macro_box $unit] x0 y0 x1 y1
  if {$column eq "west"} {
    lappend west_x0 $x0
    lappend west_x1 $x1
  } else {
    lappend east_x0 $x0
  }
  if {$row in {A2 B1}} {
    lappend stack_x1 [lindex [halo_box [macro_inst $unit]] 2]
  }
}
set weight_x1 {}
foreach {unit under orientation edge} $weight_block {
  lappend weight_x1 [lindex [halo_box [macro_inst $unit]] 2]
}

set weight0 [macro_box u_weight0]
set weight1 [macro_box u_weight1]
set widths [dict create \
  west_band      [expr {[tcl::mathfunc::min {*}$west_x0] - $core_x0}] \
  clock_corridor [expr {[tcl::mathfunc::min {*}$east_x0] - [tcl::mathfunc::max {*}$west_x1]}] \
  register_gap   [expr {min([lindex $weight0 0], [lindex $weight1 0]) - $stack_east}] \
  weight_stack   [expr {[lindex $weight0 1] - [lindex $weight1 3]}] \
  east_strip     [expr {$core_x1 - [tcl::mathfunc::max {*}$weight_x1]}] \
  east_region    [expr {$core_x1 - [tcl::mathfunc::max {*}$stack_x1]}]]

# region         minimum           between
set regions {
  west_band      west_band         "core edge and west column"
  clock_corridor clock_corridor    "west and east columns"
  register_gap   weight_gap_min    "east column and weight pin edges"
  weight_stack   weight_stack_gap  "u_weight0 and u_weight1"
  east_strip     east_strip_min    "weight macro halo and core edge"
  east_region    east_region_min   "A2/B1 halo and core edge"
}
foreach {name minimum between} $regions {
  set width   [dict get $widths $name]
  set minimum [set $minimum]
  check $name [expr {$width >= $minimum - 0.005}] \
    [format "%.2f um between %s (at least %.2f)" $width $between $minimum]
}

# Corridor under the north clock pad between u_raw0 and u_raw1
set corridor_centre [expr {([lindex [macro_box u_raw1] 0] + [lindex [macro_box u_raw0] 2]) / 2}]
foreach inst $pads {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && [port_of_pad $inst] eq "core_clk"} {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set offset [expr {($x0 + $x1) / 2 - $corridor_centre}]
    check clock_pad [expr {[pad_side $inst] eq "north" && abs($offset) < $pad_pitch}] \
      [format "core_clk pad %.1f um from the corridor centre" $offset]
  }
}

# ----------------------------------------------------------------------------
# SRAM read registers
# ----------------------------------------------------------------------------

proc read_distances {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found_pin pin_x pin_y
    foreach load [[$iterm getNet] getITerms] {
      set register [$load getInst]
      if {![$load isInputSignal] || ![[$register getMaster] isSequential]} {
        continue
      }
      lassign [$load getAvgXY] found_load load_x load_y
      lappend found [list [plain_name $register] [dbu [expr {abs($load_x - $pin_x) + abs($load_y - $pin_y)}]]]
    }
  }
  return $found
}

set row_units    [lmap {unit row column orientation edge} $macro_rows {set unit}]
set weight_units [lmap {unit under orientation edge} $weight_block {set unit}]
foreach {item units} [list read_registers $row_units read_registers_turned $weight_units] {
  set read_count 0
  set farthest 0.0
  set far_name ""
  foreach unit $units {
    foreach entry [read_distances [macro_inst $unit]] {
      lassign $entry name distance
      incr read_count
      if {$distance > $farthest} {
        set farthest $distance
        set far_name $name
      }
    }
  }
  check $item [expr {$read_count > 0 && $farthest <= $read_reach}] \
    [format "%d registers on A_DOUT of %d macros, farthest %.1f um from its pin (%s), at most %.0f um" \
      $read_count [llength $units] $farthest $far_name $read_reach]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set cell_area 0.0
foreach cell $cells {
  set master [$cell getMaster]
  if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [dbu [$master getWidth]] * [dbu [$master getHeight]]}]
}
set blocked_area 0.0
foreach inst $macros {
  lassign [core_halo_box $inst] x0 y0 x1 y1
  set blocked_area [expr {$blocked_area + ($x1 - $x0) * ($y1 - $y0)}]
}
set free_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $blocked_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
set fitting_width [expr {$die_x1 - $die_x0 - ($free_area - 100.0 * $cell_area / $target_util_pct) / ($core_y1 - $core_y0)}]
check utilization [expr {$utilization <= $target_util_pct}] \
  [format "%.1f%% of %.0f um2 free of macros and halos (at most %.0f%%, met exactly at a die width of %.0f um)" \
    $utilization $free_area $target_util_pct $fitting_width]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set top_layer ""
foreach line $limits_lines {
  regexp {^\s*top_layer\s*=\s*"([^"]+)"} $line -> top_layer
}

set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set above {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
      lappend above [plain_name $net]
      break
    }
  }
}
check routing_layers [expr {$max_signal_layer eq $top_layer && [llength $above] == 0}] \
  "flow signal layers $min_signal_layer to $max_signal_layer, limit $top_layer, [llength $above] nets above it"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Spare registers stay off the chains with their scan pins tied
set scan_flops {}
set spare_flops 0
foreach cell $cells {
  if {[$cell findITerm SCD] eq "NULL"} {
    continue
  }
  if {[string match spare_* [$cell getName]]} {
    incr spare_flops
  } else {
    lappend scan_flops $cell
  }
}

# Walks a clock pin back to its port through buffers, inverters, clock
# gates and the test clock muxes, counting inversions.
proc clock_root {iterm} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list "" $inversions]
    }
    foreach port [$net getBTerms] {
      return [list [plain_name $port] $inversions]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return [list "" $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} {
      return [list [port_of_pad $inst] $inversions]
    }
    if {[string match sg13g2_inv* $master]} {
      incr inversions
    }
    set next ""
    foreach name {CLK A1 A} {
      set pin [$inst findITerm $name]
      if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        set next $pin
        break
      }
    }
    if {$next eq ""} {
      return [list "" $inversions]
    }
    set iterm $next
  }
  return [list "" $inversions]
}

# Data input of a scan output's test-mode gate, whose other input comes from
# the test_mode pad through buffers only
proc scan_gate_input {iterm} {
  set inst [$iterm getInst]
  if {![string match sg13g2_and2_* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "A"} {
    return 0
  }
  set net [[$inst findITerm B] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[$driver findITerm p2c] ne "NULL"} {
      return [expr {[port_of_pad $driver] eq "test_mode"}]
    }
    if {![string match sg13g2_buf* $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Repair buffers on a register output also feed its functional loads, so
# every buffered branch is searched for the next SCD or scan_out pad.
proc next_in_chain {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set buffers {}
  foreach other [$net getITerms] {
    set inst [$other getInst]
    set name [[$other getMTerm] getName]
    if {$name eq "SCD"} {
      return $inst
    }
    if {$name eq "c2p"} {
      return $inst
    }
    if {[string match sg13g2_buf* [[$inst getMaster] getName]] && [$other isInputSignal]} {
      lappend buffers $inst
    }
    if {[scan_gate_input $other]} {
      lappend buffers $inst
    }
  }
  foreach inst $buffers {
    set found [next_in_chain [$inst findITerm X]]
    if {$found ne ""} {
      return $found
    }
  }
  return ""
}

# Until the chains are stitched, every SCD is held by a tie cell
set tied 0
foreach inst $scan_flops {
  set net [[$inst findITerm SCD] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      incr tied
    }
  }
}

if {[llength $scan_flops] == 0} {
  result SKIP chains "not yet stitched: the netlist has no scan registers"
} elseif {$tied == [llength $scan_flops]} {
  result SKIP chains "not yet stitched: SCD of all $tied scan registers is tied"
} else {
  set chained 0
  for {set chain 0} {$chain < 5} {incr chain} {
    set problems {}
    set start [[pad_for "scan_in\[$chain\]"] findITerm p2c]
    set domains {}
    set seen_rising 0
    set length 0
    set last ""
    set inst [next_in_chain $start]
    while {$inst ne "" && [$inst findITerm SCD] ne "NULL" && $length <= [llength $scan_flops]} {
      lassign [clock_root [$inst findITerm CLK]] root inversions
      if {$root ni $domains} {
        lappend domains $root
      }
      if {$inversions % 2 == 0} {
        set seen_rising 1
      } elseif {$seen_rising} {
        lappend problems "falling-edge [plain_name $inst] after a rising one"
      }
      set last $inst
      incr length
      set inst [next_in_chain [$inst findITerm Q]]
    }
    set end_port [expr {$inst ne "" ? [port_of_pad $inst] : ""}]
    set want_domain [expr {$chain == 4 ? "pclk_in" : "core_clk"}]
    if {$length == 0} {
      lappend problems "no scan register follows scan_in\[$chain\]"
    } elseif {$end_port ne "scan_out\[$chain\]"} {
      lappend problems "ends at '$end_port'"
    }
    if {$length > 0 && $domains ne [list $want_domain]} {
      lappend problems "clocks $domains"
    }
    if {$last ne "" && [string match *sync_stage1* [plain_name $last]]} {
      lappend problems "ends on a synchronizer's first stage"
    }
    incr chained $length
    check chain_$chain [expr {[llength $problems] == 0}] \
      [expr {[llength $problems] ? [join $problems "; "] : "$length registers on $want_domain"}]
  }
  check chains_complete [expr {$chained == [llength $scan_flops]}] \
    "$chained of [llength $scan_flops] scan registers on a chain, $spare_flops spare registers off them"

  # Each scan output pad is driven, through buffers only, by its test-mode gate
  set gated 0
  set ungated {}
  for {set chain 0} {$chain < 5} {incr chain} {
    set net [[[pad_for "scan_out\[$chain\]"] findITerm c2p] getNet]
    set found 0
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      set input [$driver findITerm A]
      if {$input ne "NULL" && [scan_gate_input $input]} {
        set found 1
        break
      }
      if {![string match sg13g2_buf* [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$found} {
      incr gated
    } else {
      lappend ungated "scan_out\[$chain\]"
    }
  }
  check scan_out_gates [expr {$gated == 5}] \
    [expr {$gated == 5 ? "5 scan outputs behind their test-mode gates" : "no test-mode gate ahead of [join $ungated {, }]"}]
}

puts "check_placement: $passed passed, $failed failed, $skipped skipped"
exit [expr {$failed ? 1 : 0}]
