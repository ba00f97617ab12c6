# ============================================================================
# 7_eco_plan.tcl : hold and setup figures on the extracted routed database
# ============================================================================

# Runs once for each mode and corner (ECO_MODE, CORNERS), because with both
# corners loaded the divided clocks mix their latencies. The parasitics are
# those of sign-off: OpenRCX with the kit's rules and cut resistances, the
# capacitance scaled for the corner. The first session extracts, and every
# session reads the corner's copy back, since the timer does not see
# extracted values until they are read as SPEF.
source flow/open.tcl

set mode   [setting ECO_MODE func]
set source [setting ECO_FROM 7_route]
set target [setting ECO_TO 7_eco]
set corner [lindex $corners 0]
set sdc    [dict get [list func $func_sdc shift $shift_sdc capture $capture_sdc] $mode]
set ::clock_tree_built 1
open_checkpoint $source $sdc
file mkdir $build_dir/reports
source flow/extract.tcl

if {![file exists [corner_spef $build_dir/$source $corner]]} {
  extract_corners $build_dir/$source
}
read_spef -corner $corner [corner_spef $build_dir/$source $corner]

# ----------------------------------------------------------------------------
# Endpoints below the hold margin
# ----------------------------------------------------------------------------

report_worst_slack -min
report_worst_slack -max

# Path ends are read out before anything else asks the timer, which would
# free them.
set ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 5000 \
    -endpoint_path_count 1 -slack_max $eco_hold_margin] {
  lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}

set channel [open $build_dir/${target}_plan_${mode}_$corner.txt w]
set count 0
foreach end $ends {
  lassign $end name hold
  # Ports have no delay cells in front of them
  if {![llength [get_pins -quiet $name]]} {
    continue
  }
  puts $channel [format "%s %.4f" $name $hold]
  incr count
}
close $channel
puts "ECO plan $target $mode $corner: $count endpoints below the hold margin of $eco_hold_margin ns"

sta::redirect_file_begin $build_dir/reports/${target}_plan_${mode}_$corner.txt
report_worst_slack -min
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -digits 3
report_checks -path_delay min -group_path_count 5 -digits 3
sta::redirect_file_end
