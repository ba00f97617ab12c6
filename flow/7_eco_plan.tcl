# ============================================================================
# 7_eco_plan.tcl : hold misses on the routed and extracted database
# ============================================================================

# The routed wires leave hold misses that placement parasitics did not show.
# repair_timing stops with RSZ-3009 on this routed database, so each missing
# endpoint gets a chain of delay cells in front of it here, sized from its
# slack at the slow and fast corners. The divided clocks' endpoints are left
# out, because with both corners loaded their latencies mix.
source flow/open.tcl

set ::clock_tree_built 1
open_checkpoint 7_route
file mkdir $build_dir/reports
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Endpoints and chain lengths
# ----------------------------------------------------------------------------

proc hold_slack {pin corner} {
  set paths [find_timing_paths -path_delay min -corner $corner -to $pin]
  if {![llength $paths]} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

proc setup_slack {pin corner} {
  set paths [find_timing_paths -path_delay max -corner $corner -to $pin]
  if {![llength $paths]} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

set fixes {}
foreach corner $corners {
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 2000 \
      -endpoint_path_count 1 -slack_max $eco_hold_margin] {
    set pin [get_property $path endpoint]
    set clock [get_property [get_property $path endpoint_clock] name]
    if {$clock ni {CORE_CLK PCLK_IN}} {
      continue
    }
    dict set fixes [get_full_name $pin] 1
  }
}

sta::redirect_file_begin $build_dir/reports/7_eco_fixes.txt
set plan {}
dict for {name unused} $fixes {
  set pin [get_pins $name]
  set count 0
  foreach corner $corners {
    set need [expr {$eco_hold_margin - [hold_slack $pin $corner]}]
    set step [dict get $eco_delay_per_cell $corner]
    set count [expr {max($count, int(ceil($need / $step)))}]
  }
  set room [setup_slack $pin slow]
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
puts "ECO: [dict size $fixes] endpoints below the margin, [llength $plan] get delay cells"

# Extraction drops the router's patches, so the chains are added in a
# session of their own on the database as routed.
set channel [open $build_dir/7_eco_plan.txt w]
foreach item $plan {
  puts $channel $item
}
close $channel

