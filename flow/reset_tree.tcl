# ============================================================================
# reset_tree.tcl : core reset release buffer tree
# ============================================================================

source flow/reset_net.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Release net and the repair buffers on it
# ----------------------------------------------------------------------------

set release_net [reset_release_net [find_inst $reset_sync_register]]
set release_mux [net_driver $release_net]
lassign [buffered_loads $release_net] sinks buffers depth
puts [format "Reset tree: %s drives %s, %d loads (%d asynchronous) behind %d buffers, %d deep" \
  [plain_name $release_mux] [$release_net getName] [llength $sinks] [async_count $sinks] \
  [llength $buffers] $depth]

# Loads checked against the falling edge have half a cycle for recovery, and
# they hang on the root net itself. They are found by their required time on
# ideal clocks, a quarter period or more before the median load's.
estimate_parasitics -placement
sta::find_requireds
set period [expr {[get_property [get_clocks CORE_CLK] period]}]
set requireds [dict create]
foreach iterm $sinks {
  set pin [get_pins "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"]
  dict set requireds $iterm [expr {[get_property $pin arrival_max_rise] + [get_property $pin slack_max_rise]}]
}
set sorted [lsort -real [dict values $requireds]]
set median [lindex $sorted [expr {[llength $sorted] / 2}]]
set half_cycle {}
set full_cycle {}
foreach iterm $sinks {
  if {[dict get $requireds $iterm] < $median - $period / 4} {
    lappend half_cycle $iterm
    puts [format "Reset tree: %s required at %.3f ns against the median %.3f ns, on the root net" \
      [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName] [dict get $requireds $iterm] $median]
  } else {
    lappend full_cycle $iterm
  }
}
if {[llength $half_cycle] >= $reset_tree_fanout} {
  error "reset tree: [llength $half_cycle] half-cycle loads leave the root no room"
}

foreach buffer $buffers {
  if {[$buffer isDoNotTouch]} {
    error "reset tree: [plain_name $buffer] is dont_touch"
  }
}
foreach iterm $sinks {
  $iterm disconnect
}
foreach buffer $buffers {
  set net [[output_iterm $buffer] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

# ----------------------------------------------------------------------------
# Clusters by location
# ----------------------------------------------------------------------------

# Nodes are {iterm x y} in microns. Each split cuts the wider side at the
# share of groups that each half takes, so every group holds at most size.
proc location_groups {nodes size} {
  set count [llength $nodes]
  if {$count <= $size} {
    return [list $nodes]
  }
  set groups [expr {($count + $size - 1) / $size}]
  set low_groups [expr {$groups / 2}]
  set first [expr {round(double($count) * $low_groups / $groups)}]
  set first [expr {max($count - $size * ($groups - $low_groups), min($first, $size * $low_groups))}]
  set xs [lmap node $nodes {lindex $node 1}]
  set ys [lmap node $nodes {lindex $node 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $nodes]
  return [concat [location_groups [lrange $sorted 0 [expr {$first - 1}]] $size] \
    [location_groups [lrange $sorted $first end] $size]]
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [dbu $x] [dbu $y]]
}

# A buffer stands on the load nearest its group's centre, which keeps it off
# the macros that a centre between two rows of registers can fall on
proc group_buffer {name master_name group} {
  global block
  set centre_x [expr {[tcl::mathop::+ {*}[lmap node $group {lindex $node 1}]] / [llength $group]}]
  set centre_y [expr {[tcl::mathop::+ {*}[lmap node $group {lindex $node 2}]] / [llength $group]}]
  set nearest [lindex [lsort -real -index 0 [lmap node $group {
    list [expr {abs([lindex $node 1] - $centre_x) + abs([lindex $node 2] - $centre_y)}] [lindex $node 1] [lindex $node 2]
  }]] 0]
  lassign $nearest distance x y
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  [$inst findITerm X] connect $net
  foreach node $group {
    [lindex $node 0] connect $net
  }
  $inst setLocation [um [expr {$x - [dbu [$master getWidth]] / 2}]] [um $y]
  $inst setPlacementStatus PLACED
  return [list [$inst findITerm A] $x $y]
}

# ----------------------------------------------------------------------------
# Levels from the loads up
# ----------------------------------------------------------------------------

set nodes [lmap iterm $full_cycle {list $iterm {*}[pin_point $iterm]}]
set direct [lmap iterm $half_cycle {list $iterm {*}[pin_point $iterm]}]
set level 0
set made 0
while {[llength $nodes] + [llength $direct] > $reset_tree_fanout} {
  set master [lindex $reset_tree_buffers [expr {min($level, [llength $reset_tree_buffers] - 1)}]]
  set groups [location_groups $nodes $reset_tree_fanout]
  set nodes [lmap group $groups {group_buffer "reset_tree_${level}_[incr made]" $master $group}]
  puts [format "Reset tree level %d: %d %s" $level [llength $groups] $master]
  incr level
}

# The bypass mux is the synchronizer's own cell and has one size, so the
# root buffer beside it is the sized driver
set root_input [lindex [group_buffer reset_tree_root $reset_root_buffer [concat $nodes $direct]] 0]
$root_input connect $release_net
set root [$root_input getInst]
set mux_box [$release_mux getBBox]
$root setLocation [$mux_box xMax] [$mux_box yMin]
puts [format "Reset tree: %d buffers in %d levels below %s, root %s driving %d" [incr made] [incr level] \
  [plain_name $release_mux] $reset_root_buffer [expr {[llength $nodes] + [llength $direct]}]]
