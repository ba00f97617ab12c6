# ============================================================================
# 5_place.tcl : boundary registers, global and detailed placement
# ============================================================================

source flow/open.tcl
source flow/report_timing.tcl
open_checkpoint 4_pdn

set block [ord::get_db_block]
set core  [$block getCoreArea]

set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

proc is_register {inst} {
  return [[$inst getMaster] isSequential]
}

proc loads_of {iterm} {
  set found {}
  foreach load [[$iterm getNet] getITerms] {
    if {[$load isInputSignal]} {
      lappend found [$load getInst]
    }
  }
  return $found
}

proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}

proc drivers_of_inputs {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set driver [driver_of $iterm]
      if {$driver ne "NULL" && $driver ni $found} {
        lappend found $driver
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Row packing
# ----------------------------------------------------------------------------

proc row_y_near {y direction} {
  global core row_height
  set y0 [dbu [$core yMin]]
  set rows [expr {($y - $y0) / $row_height}]
  set index [expr {$direction > 0 ? int(ceil($rows)) : int(floor($rows)) - 1}]
  return [expr {$y0 + $index * $row_height}]
}

proc flip_for_row {y} {
  foreach row [[ord::get_db_block] getRows] {
    if {abs([dbu [lindex [$row getOrigin] 1]] - $y) < 0.01} {
      return [$row getOrient]
    }
  }
  error "no row at y $y"
}

# Puts each instance at its target x on the first of the given rows where it
# fits, moving along the row past its neighbours, and fixes it there.
proc pack_in_rows {targets rows} {
  global site_width core
  set x_min [dbu [$core xMin]]
  foreach y $rows {
    set row_end($y) $x_min
  }
  foreach target [lsort -real -index 1 $targets] {
    lassign $target inst x
    set width [dbu [[$inst getMaster] getWidth]]
    set best ""
    foreach y $rows {
      set start [expr {max($x - $width / 2, $row_end($y))}]
      # A start already on a site stays there despite rounding in the division
      set start [expr {$x_min + ceil(($start - $x_min) / $site_width - 1e-6) * $site_width}]
      set shift [expr {abs($start + $width / 2 - $x)}]
      if {$best eq "" || $shift < [lindex $best 2] - 1.0} {
        set best [list $y $start $shift]
      }
    }
    lassign $best y start
    $inst setOrient [flip_for_row $y]
    $inst setLocation [um $start] [um $y]
    $inst setPlacementStatus FIRM
    set row_end($y) [expr {$start + $width}]
  }
}

# Puts each instance in the row nearest its target y, beside an upright edge
# at x, stepping away from the edge past the cells already in that row.
proc pack_in_columns {targets x direction} {
  global site_width core row_height
  set x_min [dbu [$core xMin]]
  set y_min [dbu [$core yMin]]
  foreach target [lsort -real -index 2 $targets] {
    lassign $target inst pin_x pin_y
    set width [dbu [[$inst getMaster] getWidth]]
    set index [expr {int(round(($pin_y - $y_min) / $row_height - 0.5))}]
    if {![info exists used($index)]} {
      set used($index) 0.0
    }
    if {$direction > 0} {
      set start [expr {$x + $used($index)}]
      set start [expr {$x_min + ceil(($start - $x_min) / $site_width - 1e-6) * $site_width}]
      set used($index) [expr {$start + $width - $x}]
    } else {
      set start [expr {$x - $used($index) - $width}]
      set start [expr {$x_min + floor(($start - $x_min) / $site_width) * $site_width}]
      set used($index) [expr {$x - $start}]
    }
    set y [expr {$y_min + $index * $row_height}]
    $inst setOrient [flip_for_row $y]
    $inst setLocation [um $start] [um $y]
    $inst setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------------
# Capture registers at the sensor pads
# ----------------------------------------------------------------------------

# Each capture register stands at its own pad behind the pad's rise delay,
# all at the same distance from the pad row, so that the 14 data-minus-clock
# delays match. The cells are found by connectivity from the pad, in order.
set sensor_ports {sen_data[0] sen_data[1] sen_data[2] sen_data[3] sen_data[4] sen_data[5]
  sen_data[6] sen_data[7] sen_data[8] sen_data[9] sen_data[10] sen_data[11] sen_lv sen_fv}

proc capture_stage {pad} {
  set stage {}
  set front [loads_of [$pad findITerm p2c]]
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      if {$inst in $stage} {
        continue
      }
      lappend stage $inst
      if {[is_register $inst]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next {*}[loads_of $iterm]
        }
      }
    }
    set front $next
  }
  # Delay cells first, then the AND, then the registers
  return [lsort -command {apply {{a b} {
    set rank {}
    foreach inst [list $a $b] {
      set master [[$inst getMaster] getName]
      lappend rank [expr {[string match *dlygate* $master] ? 0 : ([[$inst getMaster] isSequential] ? 2 : 1)}]
    }
    if {[lindex $rank 0] != [lindex $rank 1]} {
      return [expr {[lindex $rank 0] - [lindex $rank 1]}]
    }
    return [string compare [$a getName] [$b getName]]
  }}} $stage]
}

set capture_x [expr {[dbu [$core xMin]] + 2.0}]
set captured 0
foreach port $sensor_ports {
  set pad [pad_for $port]
  set pad_y [dbu [expr {([[$pad getBBox] yMin] + [[$pad getBBox] yMax]) / 2}]]
  set targets {}
  set x $capture_x
  foreach inst [capture_stage $pad] {
    set width [dbu [[$inst getMaster] getWidth]]
    lappend targets [list $inst [expr {$x + $width / 2}]]
    set x [expr {$x + $width}]
    if {[is_register $inst]} {
      incr captured
    } else {
      $inst setDoNotTouch 1
    }
  }
  pack_in_rows $targets [list [row_y_near $pad_y -1] [row_y_near $pad_y 1]]
}
puts "Capture registers placed: $captured"

# ----------------------------------------------------------------------------
# Output stage at the serializer pads
# ----------------------------------------------------------------------------

# Each output pad's c2p pin is driven by a buffer of its own, so that the
# input slew at every pad is small and the same. An xor2_1 driving c2p
# directly adds about 0.4 ns at the slow corner. The oclk pad gets the same
# buffer behind its clock mux.
set serializer_ports {ser_data[0] ser_data[1] ser_data[2] ser_data[3] ser_data[4] ser_data[5]
  ser_data[6] ser_data[7] ser_data[8] ser_data[9] ser_data[10] ser_data[11] ser_lv ser_fv}

set pad_buffer_master [[ord::get_db] findMaster $output_pad_buffer]
foreach port [concat $serializer_ports oclk] {
  set pad [pad_for $port]
  set input [$pad findITerm c2p]
  set net [$input getNet]
  $pad setDoNotTouch 0
  set name "[string map {[ _ ] {}} $port]_pad_drive"
  set buffer [odb::dbInst_create $block $pad_buffer_master $name]
  set driven [odb::dbNet_create $block "${name}_net"]
  $input disconnect
  $input connect $driven
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $driven
  $buffer setDoNotTouch 1
  $pad setDoNotTouch 1
}

# The pad buffer, the XOR of the two banks and the bank registers behind it
# stand at the pad, so that the 14 outputs switch together.
# On the site grid, so that cells packed from it do not creep east by a site
set output_x [expr {[dbu [$core xMin]] + floor(([dbu [$core xMax]] - 2.0 - [dbu [$core xMin]]) / $site_width) * $site_width}]
set output_cells 0
foreach port $serializer_ports {
  set pad [pad_for $port]
  set pad_y [dbu [expr {([[$pad getBBox] yMin] + [[$pad getBBox] yMax]) / 2}]]
  set buffer [driver_of [$pad findITerm c2p]]
  set driver [driver_of [$buffer findITerm A]]
  set stage [list $buffer $driver]
  if {![is_register $driver]} {
    foreach inst [drivers_of_inputs $driver] {
      if {[is_register $inst]} {
        lappend stage $inst
      }
    }
  }
  set targets {}
  set x $output_x
  foreach inst $stage {
    set width [dbu [[$inst getMaster] getWidth]]
    set x [expr {$x - $width}]
    lappend targets [list $inst [expr {$x + $width / 2}]]
    incr output_cells
  }
  pack_in_rows $targets [list [row_y_near $pad_y -1] [row_y_near $pad_y 1]]
}
puts "Output stage cells placed: $output_cells"

# The divider and its clock cells stand at the oclk pad. The counter joins
# them: placed by its loads across the weight column, its clock pin had a
# slew of 148.6 ps at the typical corner (full run 18).
set oclk_pad [pad_for oclk]
set oclk_y   [dbu [expr {([[$oclk_pad getBBox] yMin] + [[$oclk_pad getBBox] yMax]) / 2}]]
set divider_cells [list [driver_of [$oclk_pad findITerm c2p]]]
foreach pattern {*/u_output/u_div_mux/u_mux */u_output/u_q_mux/u_mux
    */u_output/u_div_or/u_or */u_output/u_q_or/u_or
    */u_output/u_div_rise_mux/u_mux */u_output/u_div_inv/u_inv */u_output/u_div_fall_mux/u_mux
    */u_output/u_bank_inv/u_inv */u_output/u_bank_fall_mux/u_mux
    */u_output/div_rise_a*_reg */u_output/div_fall_a*_reg */u_output/div_rise_b*_reg
    */u_output/div_count*_reg} {
  foreach inst [find_insts $pattern] {
    lappend divider_cells $inst
  }
}

# The strip beside the weight macros is narrow, so the divider fills the
# rows next to the pad one after the other, up to the strip's width.
set below [row_y_near $oclk_y -1]
set above [row_y_near $oclk_y 1]
set divider_rows [list $below $above [expr {$below - $row_height}] [expr {$above + $row_height}] \
  [expr {$below - 2 * $row_height}] [expr {$above + 2 * $row_height}]]
set row_index 0
set x $output_x
foreach inst $divider_cells {
  set width [dbu [[$inst getMaster] getWidth]]
  if {$output_x - ($x - $width) > $east_strip_min} {
    incr row_index
    set x $output_x
  }
  set x [expr {$x - $width}]
  lappend row_targets($row_index) [list $inst [expr {$x + $width / 2}]]
}
foreach index [lsort -integer [array names row_targets]] {
  pack_in_rows $row_targets($index) [list [lindex $divider_rows $index]]
}
puts "Divider cells placed: [llength $divider_cells] in [expr {$row_index + 1}] rows"

# ----------------------------------------------------------------------------
# SRAM read registers at A_DOUT
# ----------------------------------------------------------------------------

# The read path leaves about 0.85 ns for wire and skew, so every rdata
# register stands in the first rows beyond the macro's pin-side halo.
set read_registers 0
foreach macro [find_insts */u_mem] {
  if {[[$macro getMaster] getName] ni $sram_masters} {
    continue
  }
  set box [$macro getBBox]
  set orient [$macro getOrient]
  set targets {}
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach load [loads_of $iterm] {
      if {[is_register $load]} {
        lappend targets [list $load [dbu $pin_x] [dbu $pin_y]]
        incr read_registers
      }
    }
  }
  switch $orient {
    R0 - MX {
      if {$orient eq "R0"} {
        set edge [expr {[dbu [$box yMin]] - $halo_pin_side}]
        set first [row_y_near [expr {$edge - $row_height}] -1]
        set rows [list $first [expr {$first - $row_height}]]
      } else {
        set edge [expr {[dbu [$box yMax]] + $halo_pin_side}]
        set first [row_y_near $edge 1]
        set rows [list $first [expr {$first + $row_height}]]
      }
      pack_in_rows [lmap target $targets {lrange $target 0 1}] $rows
    }
    R90 {
      pack_in_columns $targets [expr {[dbu [$box xMax]] + $halo_pin_side}] 1
    }
    R270 {
      pack_in_columns $targets [expr {[dbu [$box xMin]] - $halo_pin_side}] -1
    }
  }
}
puts "SRAM read registers placed: $read_registers"

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------

source flow/spares.tcl

# ----------------------------------------------------------------------------
# Observe taps at the SRAM input pins
# ----------------------------------------------------------------------------

source flow/observe_taps.tcl

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -density $place_density -timing_driven -routability_driven \
  -pad_left $cell_padding -pad_right $cell_padding

foreach inst $observe_tap_cells {
  $inst setPlacementStatus PLACED
}

# Tie cells of macro pins go to their pins. Global placement leaves some of
# them across a turned macro from its pins, and a tie cell cannot drive the
# wire around it within the slew limit.
set moved_ties 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [list [lindex $tie_high 0] [lindex $tie_low 0]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[lindex [$inst getITerms] 0] getInst] getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
        lassign [$load getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs]} {
    $inst setLocation [expr {round([::tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([::tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    incr moved_ties
  }
}
puts "Tie cells moved to their macro pins: $moved_ties"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

if {$scan_replace && $scan_stitch} {
  source flow/scan_stitch.tcl

  # A bank register's scan output may run hundreds of um to the next chain
  # element or to a scan-out pad, which slows that one serializer output by
  # up to 0.5 ns. Every bank register therefore feeds its chain through a
  # buffer of its own beside it.
  set scan_master [[ord::get_db] findMaster $scan_tap_buffer]
  set tapped 0
  foreach inst [concat [find_insts */u_output/rise_bank*_reg] [find_insts */u_output/fall_bank*_reg]] {
    set net [[$inst findITerm Q] getNet]
    set scan_loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ([[$iterm getMTerm] getName] eq "SCD" ||
          [string match g_scan* [[$iterm getInst] getName]])} {
        lappend scan_loads $iterm
      }
    }
    if {![llength $scan_loads]} {
      continue
    }
    set buffer [odb::dbInst_create $block $scan_master "bank_scan_tap_$tapped"]
    set tap_net [odb::dbNet_create $block "bank_scan_tap_${tapped}_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $tap_net
    foreach iterm $scan_loads {
      $iterm disconnect
      $iterm connect $tap_net
    }
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    incr tapped
  }
  puts "Bank registers with a scan tap buffer: $tapped"
}

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Constant control nets
# ----------------------------------------------------------------------------

# test_mode is held by case analysis in both modes, so repair_design leaves
# its net alone, although it runs from the south pad to the clock muxes and
# the reset synchronizers. Each group of loads gets a chain of buffers from
# the pad, one buffer per constant_span of wire.
proc load_groups {loads span} {
  set groups {}
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] gx gy members
      if {abs($gx - $x) + abs($gy - $y) < [um $span] && [llength $members] < 8} {
        lappend members $load
        set count [llength $members]
        lset groups $index [list [expr {$gx + ($x - $gx) / $count}] [expr {$gy + ($y - $gy) / $count}] $members]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list $load]]
    }
  }
  return $groups
}

proc chain_buffer {name master x y input} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

proc buffer_constant_net {port} {
  global constant_buffer constant_span
  set pad [pad_for $port]
  set output [$pad findITerm p2c]
  set net [$output getNet]
  lassign [$output getAvgXY] found pad_x pad_y
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set master [[ord::get_db] findMaster $constant_buffer]
  set name [string map {[ _ ] {}} $port]
  set added 0
  foreach group [load_groups $loads $constant_span] {
    lassign $group gx gy members
    set length [expr {abs($gx - $pad_x) + abs($gy - $pad_y)}]
    set steps [expr {max(1, int(ceil($length / [um $constant_span])))}]
    set input $net
    for {set step 0} {$step < $steps} {incr step} {
      # Up or down first, then across
      set along [expr {$step * $length / $steps}]
      set rise [expr {abs($gy - $pad_y)}]
      if {$along <= $rise} {
        set x $pad_x
        set y [expr {$pad_y + ($gy > $pad_y ? $along : -$along)}]
      } else {
        set x [expr {$pad_x + ($gx > $pad_x ? 1 : -1) * ($along - $rise)}]
        set y $gy
      }
      set input [chain_buffer "${name}_chain_$added" $master $x $y $input]
      incr added
    }
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $input
    }
  }
  puts "Constant net $port: [llength $loads] loads, $added buffers"
}

buffer_constant_net test_mode
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair and detailed placement
# ----------------------------------------------------------------------------

repair_design -slew_margin 20 -cap_margin 20

if {$scan_replace && $scan_stitch} {
  remove_released_ties
}

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

file mkdir $build_dir/reports
sta::redirect_file_begin $build_dir/reports/5_place_timing.txt
report_timing_classes
sta::redirect_file_end
report_design_area

write_checkpoint 5_place
