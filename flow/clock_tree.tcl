# ============================================================================
# clock_tree.tcl : CORE_CLK trunk, branches and leaf trees
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Landmarks by query
# ----------------------------------------------------------------------------

proc macro_box {unit} {
  set inst [find_inst "*/$unit/u_mem"]
  return [$inst getBBox]
}

set corridor_x  [dbu [expr {([[macro_box u_raw0] xMax] + [[macro_box u_raw1] xMin]) / 2}]]
set stack_y     [dbu [expr {([[macro_box u_raw2] yMin] + [[macro_box u_fused0] yMax]) / 2}]]
set channel_a_y [dbu [expr {([[macro_box u_raw0] yMin] + [[macro_box u_raw2] yMax]) / 2}]]
set channel_b_y [dbu [expr {([[macro_box u_fused0] yMin] + [[macro_box u_fused2] yMax]) / 2}]]
set stack_east  [dbu [[macro_box u_raw3] xMax]]
set weight_floor [dbu [expr {min([[macro_box u_weight0] yMin], [[macro_box u_weight1] yMin])}]]
set weight_east  [dbu [expr {max([[macro_box u_weight0] xMax], [[macro_box u_weight1] xMax])}]]
set core_x0     [dbu [$core xMin]]
set core_y0     [dbu [$core yMin]]
set core_x1     [dbu [$core xMax]]
set core_y1     [dbu [$core yMax]]

# The east tap stands in the middle of the east region below the weight
# macros, which hold the output stage's share of the registers.
set east_x      [expr {($stack_east + $core_x1) / 2}]
set east_y      [expr {($weight_floor + $core_y0) / 2}]
set tap_offset  [expr {($stack_east - $core_x0) * $tap_offset_ratio}]

if {abs(($channel_a_y - $stack_y) - ($stack_y - $channel_b_y)) > 1.0} {
  error "channels A and B are not mirrored about the A2/B1 stack"
}

# ----------------------------------------------------------------------------
# Buffers at script-placed points
# ----------------------------------------------------------------------------

proc clock_buffer {name master_name x y input} {
  global block
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  $inst setLocation [um [expr {$x - [dbu [$master getWidth]] / 2}]] [um $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net {inst} {
  return [[$inst findITerm X] getNet]
}

# Bottom of the row nearest a height
proc row_y_near {y} {
  global core_y0 row_height
  return [expr {$core_y0 + round(($y - $core_y0) / $row_height) * $row_height}]
}

set core_clock_net [[[pad_for core_clk] findITerm p2c] getNet]

# Sinks of the pad net before the trunk takes it over
set sinks {}
foreach iterm [$core_clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}

# Trunk down the corridor to the root on the stack's centre line
set trunk_top [clock_buffer clock_trunk_0 $trunk_buffer $corridor_x [expr {$core_y1 - 8.0}] $core_clock_net]
set trunk_mid [clock_buffer clock_trunk_1 $trunk_buffer $corridor_x $channel_a_y [output_net $trunk_top]]
set root      [clock_buffer clock_root    $trunk_buffer $corridor_x $stack_y [output_net $trunk_mid]]

# Branches at points mirrored about the root
set branch_a [clock_buffer clock_branch_a $trunk_buffer $corridor_x $channel_a_y [output_net $root]]
set branch_b [clock_buffer clock_branch_b $trunk_buffer $corridor_x $channel_b_y [output_net $root]]

# The east branch starts one row below branch_b and runs along channel B's
# centre line through two repeaters. Driven from the root as one 1.4 mm net,
# it was timed 0.21 ns slower at placement than after extraction, which left
# the east tap that much early on the finished chip (runs/floorplan-5.rst).
set branch_e [clock_buffer clock_branch_e $trunk_buffer $corridor_x [expr {$channel_b_y - $row_height}] \
  [output_net $root]]
set east_step [expr {($east_x - $corridor_x) / 3}]
set east_1 [clock_buffer clock_east_1 $trunk_buffer [expr {$corridor_x + $east_step}] $channel_b_y \
  [output_net $branch_e]]
set east_2 [clock_buffer clock_east_2 $trunk_buffer [expr {$corridor_x + 2 * $east_step}] $channel_b_y \
  [output_net $east_1]]

# Taps mirrored about the corridor in each channel
set tap_points [list \
  a_west [expr {$corridor_x - $tap_offset}] $channel_a_y $branch_a \
  a_east [expr {$corridor_x + $tap_offset}] $channel_a_y $branch_a \
  b_west [expr {$corridor_x - $tap_offset}] $channel_b_y $branch_b \
  b_east [expr {$corridor_x + $tap_offset}] $channel_b_y $branch_b \
  east   $east_x $east_y $east_2]
set taps [dict create]
foreach {name x y branch} $tap_points {
  dict set taps $name [clock_buffer clock_tap_$name $trunk_buffer $x $y [output_net $branch]]
}

# ----------------------------------------------------------------------------
# Sinks to taps by region
# ----------------------------------------------------------------------------

# The east strip beside the weight column holds the divider, which stays on
# the east tap with the rest of the output stage, as on the earlier outline.
proc tap_for {x y} {
  global corridor_x stack_y stack_east weight_floor weight_east
  if {$x > $stack_east && ($y < $weight_floor || $x > $weight_east)} {
    return east
  }
  set side [expr {$x < $corridor_x ? "west" : "east"}]
  return [expr {$y > $stack_y ? "a_$side" : "b_$side"}]
}

# Spare registers in the east strip stand up to 205 um from the nearest
# leaf cell of the logic, most of them far north of the east tap's region.
# Left on the tap's net, their five leaves made the builder stretch the whole
# east tree: the tap's pins arrived 0.22 ns later on average, every other tap
# and leaf was then trimmed up to them, and the clock network drew 28.92 mW
# against 26.65 mW without those groups (full runs 32 and 29). Their leaves
# stay off the builder's nets, and off the pad net, where they would draw a
# repair buffer, and are hung afterwards on the net of the nearest logic
# leaf, whose arrival they share; the leaf trim below then sees them.
proc in_soft_blockage {block x y} {
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

# Leaf buffers of an SRAM's clock pins
proc drives_sram {inst} {
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

proc strip_spare_leaf {iterm} {
  global block
  set inst [$iterm getInst]
  if {![string match clock_leaf_* [$inst getName]]} {
    return 0
  }
  set loads 0
  foreach load [[[$inst findITerm X] getNet] getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set box [[$load getInst] getBBox]
    if {![string match spare_* [[$load getInst] getName]]
        || ![in_soft_blockage $block [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]} {
      return 0
    }
    incr loads
  }
  return [expr {$loads > 0}]
}

set held_leaves {}
set counts [dict create]
foreach iterm $sinks {
  if {[strip_spare_leaf $iterm]} {
    $iterm disconnect
    lappend held_leaves $iterm
    continue
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set name [tap_for [dbu $x] [dbu $y]]
  $iterm disconnect
  $iterm connect [output_net [dict get $taps $name]]
  dict incr counts $name
}
puts "Clock taps: $counts"

# ----------------------------------------------------------------------------
# PCLK_IN capture tree
# ----------------------------------------------------------------------------

# The fourteen capture registers stand at their pads along the west edge,
# seven on each side of the pclk_in pad. A root buffer midway between the two
# arms' centroids drives two matched tap buffers over equal wires, and each
# tap drives its arm's seven registers, which mirror the other arm's about
# the tap. The input FIFO's registers keep the builder's tree on the pad net.
set pclk_net [[[pad_for pclk_in] findITerm p2c] getNet]
set capture_registers [find_insts */u_capture/sen_*_q*_reg]
if {[llength $capture_registers] != 14} {
  error "capture tree: [llength $capture_registers] capture registers found, 14 expected"
}
set capture_x 0.0
set capture_points {}
foreach inst $capture_registers {
  lassign [[$inst findITerm CLK] getAvgXY] found x y
  lappend capture_points [list $inst [dbu $x] [dbu $y]]
  set capture_x [expr {max($capture_x, [dbu $x])}]
}
set capture_points [lsort -real -index 2 $capture_points]
set arms [list south [lrange $capture_points 0 6] north [lrange $capture_points 7 end]]
set arm_y [dict create]
foreach {arm points} $arms {
  dict set arm_y $arm [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]] / [llength $points]}]
}
set capture_tap_x [expr {$capture_x + $capture_tap_offset}]
set capture_root_y [expr {([dict get $arm_y south] + [dict get $arm_y north]) / 2}]
set capture_root [clock_buffer clock_capture_root $capture_tree_buffer $capture_tap_x \
  [row_y_near $capture_root_y] $pclk_net]
foreach {arm points} $arms {
  set tap [clock_buffer clock_capture_$arm $capture_tree_buffer $capture_tap_x \
    [row_y_near [dict get $arm_y $arm]] [output_net $capture_root]]
  foreach point $points {
    set iterm [[lindex $point 0] findITerm CLK]
    $iterm disconnect
    $iterm connect [output_net $tap]
  }
  puts [format "Capture tap %s: %d registers, tap at %.1f um, %.1f um from the root" $arm [llength $points] \
    [dict get $arm_y $arm] [expr {abs([dict get $arm_y $arm] - $capture_root_y)}]]
}

# ----------------------------------------------------------------------------
# Leaf trees
# ----------------------------------------------------------------------------

# Nets that reach registers from a clock source through muxes and inverters,
# without descending through clock gates or leaf cells. The output banks'
# spines are built already.
proc register_nets_below {net} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    set registers 0
    set spine 0
    foreach iterm [$current getITerms] {
      if {[string match oclk_spine_* [[$iterm getInst] getName]]} {
        set spine 1
      }
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        incr registers
      } elseif {[$master getName] ne $::clock_gate_cell && ![$master isPad]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    if {$registers > 1 && !$spine} {
      lappend found $current
    }
  }
  return $found
}

set tree_nets {}
dict for {name tap} $taps {
  lappend tree_nets [[output_net $tap] getName]
}
lappend tree_nets [[[[pad_for pclk_in] findITerm p2c] getNet] getName]
foreach clock {OCLK_DIV OCLK_Q} {
  foreach source [get_property [get_clocks $clock] sources] {
    set iterm [sta::sta_to_db_pin $source]
    foreach net [register_nets_below [$iterm getNet]] {
      lappend tree_nets [$net getName]
    }
  }
}
puts "Leaf tree nets: $tree_nets"

# No dummy loads: the leaf trim below balances the leaves by measured
# arrival, and the loads only added power to the builder's nets.
estimate_parasitics -placement
clock_tree_synthesis \
  -clk_nets [join $tree_nets " "] \
  -buf_list $cts_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_span \
  -distance_between_buffers $cts_buffer_spacing \
  -repair_clock_nets \
  -dont_use_dummy_load \
  -apply_ndr none

set_propagated_clock [all_clocks]

# The held spare leaves join the net of the nearest logic leaf buffer or
# clock gate on the taps' trees. SRAM leaves and the divider's clock muxes
# are left out, since their nets are trimmed by measurement further down.
set logic_leaves {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  set leaf [string match clock_leaf_* [$inst getName]]
  if {$iterm in $held_leaves || ($leaf && [drives_sram $inst])
      || (!$leaf && [[$inst getMaster] getName] ne $clock_gate_cell)} {
    continue
  }
  lappend logic_leaves $iterm
}
foreach held $held_leaves {
  lassign [[$held getInst] getLocation] x y
  set nearest ""
  foreach iterm $logic_leaves {
    lassign [[$iterm getInst] getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $iterm]
    }
  }
  if {$nearest eq ""} {
    error "no logic leaf for the spare leaf [[$held getInst] getName]"
  }
  lassign $nearest distance iterm
  $held connect [$iterm getNet]
  puts [format "Spare leaf %s on %s, %.1f um from %s" [[$held getInst] getName] [[$iterm getNet] getName] \
    [dbu $distance] [[$iterm getInst] getName]]
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tap balance
# ----------------------------------------------------------------------------

# Register and SRAM clock pins below a net, through gates and every other
# cell but registers
proc clock_pins_below {net} {
  set pins {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {([$master isSequential] && [$master getName] ne $::clock_gate_cell) || [$master isBlock]} {
        lappend pins "[plain_name $inst]/[[$iterm getMTerm] getName]"
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc arrival_range {pins} {
  set arrivals [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]
  return [format "%.3f to %.3f ns" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Pins past the test-mode muxes belong to the divided clocks in this mode
proc core_clock_pins {pins} {
  return [lmap pin $pins {
    expr {"CORE_CLK" in [lmap clock [get_property [get_pins $pin] clocks] {get_name $clock}] ? $pin : [continue]}
  }]
}

report_worst_slack -max
set tap_pins [dict create]
set means [dict create]
dict for {name tap} $taps {
  set pins [core_clock_pins [clock_pins_below [output_net $tap]]]
  dict set tap_pins $name $pins
  dict set means $name [mean_arrival $pins]
  puts [format "Tap %-7s %5d pins, mean %.3f ns, %s" $name [llength $pins] [dict get $means $name] [arrival_range $pins]]
}
set target [tcl::mathfunc::max {*}[dict values $means]]

# Early taps get buffers in front of them, one at a time
set master [[ord::get_db] findMaster $clock_balance_buffer]
set added 0
dict for {name tap} $taps {
  set pins [dict get $tap_pins $name]
  set mean [dict get $means $name]
  set head $tap
  set count 0
  while {$mean < $target - $clock_balance_tolerance && $count < $clock_balance_limit} {
    set input [$head findITerm A]
    set upstream [$input getNet]
    set buffer [odb::dbInst_create $block $master "clock_delay_${name}_$count"]
    set net [odb::dbNet_create $block "clock_delay_${name}_${count}_net"]
    $net setSigType CLOCK
    $input disconnect
    $input connect $net
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}[$head getLocation]
    $buffer setPlacementStatus PLACED
    set head $buffer
    incr count
    incr added
    estimate_parasitics -placement
    set mean [mean_arrival $pins]
  }
  puts [format "Tap %-7s %2d delay buffers, mean %.3f ns, %s" $name $count $mean [arrival_range $pins]]
}
puts [format "Clock taps balanced to %.3f ns with %d buffers" $target $added]

# ----------------------------------------------------------------------------
# Leaf trim
# ----------------------------------------------------------------------------

# The builder balances the leaf cells' inputs, but a leaf's own delay depends
# on its registers' load and spread, and a gated leaf has the gate in front.
# Leaves whose registers arrive early against the given quantile get buffers
# in front, sized from the delay that the first buffer added.

# SRAM leaves are left out here and placed against their read registers below
proc leaf_cells {} {
  global block clock_gate_cell
  set leaves {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $clock_gate_cell} {
      lappend leaves [list $inst CLK GCLK]
    } elseif {[string match clock_leaf_* [$inst getName]] && ![drives_sram $inst]} {
      lappend leaves [list $inst A X]
    }
  }
  return $leaves
}

proc leaf_arrivals {leaves} {
  set arrivals [dict create]
  foreach leaf $leaves {
    lassign $leaf inst input output
    set pins [core_clock_pins [clock_pins_below [[$inst findITerm $output] getNet]]]
    if {[llength $pins]} {
      dict set arrivals $leaf [mean_arrival $pins]
    }
  }
  return $arrivals
}

# A leaf's input may be several pins on one net (both data inputs of a
# test-mode clock mux), which all move behind the buffers
proc insert_trim {leaf count} {
  global block
  lassign $leaf inst inputs output
  set master [[ord::get_db] findMaster $::clock_trim_buffer]
  set iterms [lmap input $inputs {$inst findITerm $input}]
  for {set index 0} {$index < $count} {incr index} {
    set upstream [[lindex $iterms 0] getNet]
    set name "clock_trim_[incr ::clock_trims]"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    foreach iterm $iterms {
      if {[$iterm getNet] ne $upstream} {
        error "[$inst getName]: trimmed inputs are on different nets"
      }
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
  }
}

set clock_trims 0
set leaves [leaf_cells]
for {set round 0} {$round < 2} {incr round} {
  set arrivals [leaf_arrivals $leaves]
  set sorted [lsort -real [dict values $arrivals]]
  set target [lindex $sorted [expr {int($clock_trim_quantile * ([llength $sorted] - 1))}]]
  puts [format "Leaf trim %d: %d leaves, %.3f to %.3f ns, target %.3f ns" $round \
    [llength $sorted] [lindex $sorted 0] [lindex $sorted end] $target]

  # One buffer on the earliest leaf gives the step
  set earliest [lindex [lsort -stride 2 -index 1 -real $arrivals] 0]
  set before [dict get $arrivals $earliest]
  insert_trim $earliest 1
  estimate_parasitics -placement
  set step [expr {[dict get [leaf_arrivals [list $earliest]] $earliest] - $before}]
  puts [format "Leaf trim %d: one %s adds %.3f ns" $round $clock_trim_buffer $step]
  if {$step < 0.02} {
    error "leaf trim buffer adds no delay"
  }
  dict set arrivals $earliest [expr {$before + $step}]

  set trimmed 0
  dict for {leaf arrival} $arrivals {
    set count [expr {min(int(($target - $arrival) / $step + 0.5), $clock_trim_limit)}]
    if {$target - $arrival > $clock_trim_tolerance && $count > 0} {
      insert_trim $leaf $count
      incr trimmed
    }
  }
  estimate_parasitics -placement
  puts "Leaf trim $round: $trimmed leaves trimmed, $clock_trims buffers in all"
}
set sorted [lsort -real [dict values [leaf_arrivals $leaves]]]
puts [format "Leaf trim: leaves now %.3f to %.3f ns" [lindex $sorted 0] [lindex $sorted end]]

# ----------------------------------------------------------------------------
# SRAM clocks
# ----------------------------------------------------------------------------

# The read path binds the clock: the macro's clock to A_DOUT takes most of
# the period. Each SRAM clock pin therefore stands sram_clock_advance ahead
# of the mean of its read registers. Without trims it stands about 0.3 ns
# ahead, so trims go in front of its leaf buffer one at a time, measured
# each time, up to that advance. The pin then is the earliest CORE_CLK sink
# by up to about 0.1 ns, which the skew check counts.
foreach inst [$block getInsts] {
  if {![string match clock_leaf_* [$inst getName]] || ![drives_sram $inst]} {
    continue
  }
  set macro ""
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro [$iterm getInst]
      set clock_pin "[plain_name $macro]/[[$iterm getMTerm] getName]"
    }
  }
  set read_pins {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
        lappend read_pins "[plain_name [$load getInst]]/CLK"
      }
    }
  }
  if {[llength $read_pins] == 0} {
    error "SRAM clock: no read register on the outputs of [plain_name $macro]"
  }
  set read_mean [mean_arrival $read_pins]
  set target [expr {$read_mean - $sram_clock_advance}]
  set count 0
  while {$count < $clock_trim_limit} {
    set arrival [mean_arrival [list $clock_pin]]
    if {$arrival + $clock_trim_tolerance / 2 >= $target} {
      break
    }
    insert_trim [list $inst A X] 1
    estimate_parasitics -placement
    incr count
  }
  set arrival [mean_arrival [list $clock_pin]]
  puts [format "SRAM clock %s: %d read registers at %.3f ns, %d buffers, clock pin at %.3f ns, %.3f ns ahead" \
    [plain_name $macro] [llength $read_pins] $read_mean $count $arrival [expr {$read_mean - $arrival}]]
}

# ----------------------------------------------------------------------------
# Divider trim
# ----------------------------------------------------------------------------

# The divider's rising registers sit on a builder leaf behind their test-mode
# mux and no leaf cell, so the trim above misses them, and they were the
# earliest CORE_CLK sinks of the chip by 0.08 ns (full run 6). Buffers go in
# front of both mux inputs up to the earliest trimmed leaf.
proc find_leaf_inst {pattern} {
  global block
  set found [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] $pattern]
  if {[llength $found] != 1} {
    error "divider trim: [llength $found] instances match $pattern"
  }
  return [$block findInst [lindex $found 0]]
}

set divider_rise [list [find_leaf_inst {*u_div_rise_mux*u_mux}] {A0 A1} X]

# The builder can hang the mux's two inputs on different leaf nets. Both
# carry CORE_CLK, so the test input joins the functional input's net.
set rise_mux [lindex $divider_rise 0]
set rise_net [[$rise_mux findITerm A0] getNet]
set test_net [[$rise_mux findITerm A1] getNet]
if {$test_net ne $rise_net} {
  [$rise_mux findITerm A1] disconnect
  [$rise_mux findITerm A1] connect $rise_net
  puts "Divider trim: test input of the rising mux moved from [$test_net getName] to [$rise_net getName]"

  # A builder buffer left without loads goes, with its net
  while {$test_net ne "NULL" && [llength [lmap iterm [$test_net getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] == 0} {
    set driver [lindex [lmap iterm [$test_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$driver eq ""} {
      break
    }
    set buffer [$driver getInst]
    set upstream [[$buffer findITerm A] getNet]
    puts "Divider trim: [$buffer getName] drives nothing now and is removed"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $test_net
    set test_net $upstream
  }
  estimate_parasitics -placement
}
set divider_fall [list [find_leaf_inst {*u_div_inv*u_inv}] {A} Y]
set divider_pins [core_clock_pins [clock_pins_below [[[lindex $divider_rise 0] findITerm X] getNet]]]
if {[llength $divider_pins] == 0} {
  error "divider trim: no CORE_CLK register behind the divider's rising mux"
}
set divider_arrival [mean_arrival $divider_pins]
set divider_target [lindex $sorted 0]
set divider_count [expr {min(int(($divider_target - $divider_arrival) / $step + 0.5), $clock_trim_limit)}]
puts [format "Divider trim: %d registers at %.3f ns, earliest leaf %.3f ns, %d buffers before the rising mux" \
  [llength $divider_pins] $divider_arrival $divider_target [expr {max($divider_count, 0)}]]
if {$divider_count > 0} {
  insert_trim $divider_rise $divider_count
  estimate_parasitics -placement
  puts [format "Divider trim: registers now %.3f ns" [mean_arrival $divider_pins]]
}

# The builder can put the falling side's inverter on a net of its own. It
# splits some taps' sinks into two trees, and in trial C3 the inverter was
# the only sink of the second, shallow tree of its tap, which made OCLK's
# falling edge 0.41 ns early against its rising edge (runs/floorplan-5.rst).
# The inverter's input is therefore trimmed towards the rising mux's input,
# one measured buffer at a time, and stops at or above divider_fall_lead
# ahead of it, which takes back part of the core_clk pad's late falling edge.
# A buffer is the smallest step: one sized up moves the edge at the pin by
# 0.01 ns at most.
set rise_input "[plain_name [lindex $divider_rise 0]]/A0"
set fall_input "[plain_name [lindex $divider_fall 0]]/A"
proc fall_lead {} {
  return [expr {[mean_arrival [list $::rise_input]] - [mean_arrival [list $::fall_input]]}]
}
set fall_gap [fall_lead]
puts [format "Divider trim: inverter input %.3f ns before the rising mux input" $fall_gap]

# Whole buffers, each measured, while the lead stays at or above the target
set fall_count 0
set fall_step $step
while {$fall_count < $clock_trim_limit && $fall_gap - $fall_step >= $divider_fall_lead} {
  insert_trim $divider_fall 1
  estimate_parasitics -placement
  set fall_step [expr {$fall_gap - [fall_lead]}]
  set fall_gap [fall_lead]
  incr fall_count
}
puts [format "Divider trim: %d buffers, inverter input now %.3f ns before the rising mux input" \
  $fall_count $fall_gap]
