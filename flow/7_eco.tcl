# ============================================================================
# 7_eco.tcl : hold repair on the routed database
# ============================================================================

# Each endpoint in the plan of 7_eco_plan.tcl gets its chain of delay cells,
# and the changed nets are routed again.
source flow/open.tcl

set ::clock_tree_built 1
open_checkpoint 7_route
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
file mkdir $build_dir/reports
set block [ord::get_db_block]

set channel [open $build_dir/7_eco_plan.txt]
set plan [split [string trim [read $channel]] "\n"]
close $channel

# ----------------------------------------------------------------------------
# Delay chains
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

set master [[ord::get_db] findMaster $eco_delay_cell]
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
  set inst [$iterm getInst]
  set net [$iterm getNet]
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
  # The fixed boundary registers are dont_touch, which also locks their pins
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $upstream
  $inst setDoNotTouch $held
}
puts "ECO: [expr {$number - $first}] delay cells"

# A cell that moves or flips moves its pins
foreach inst [$block getInsts] {
  set placed([$inst getName]) [list {*}[$inst getLocation] [$inst getOrient]]
}
detailed_placement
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
puts "ECO: [dict size $changed] nets routed again"
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/7_eco_drc.rpt -or_seed $route_seed -verbose 1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Diodes for the nets that detailed routing left over the antenna ratio
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin 30
detailed_placement
detailed_route -output_drc $build_dir/reports/7_eco_antenna_drc.rpt -or_seed $route_seed -verbose 1

filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $build_dir/reports/7_eco_antennas.txt

write_checkpoint 7_eco
