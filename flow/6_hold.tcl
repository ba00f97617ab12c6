# ============================================================================
# 6_hold.tcl : hold repair by mode at the fast corner
# ============================================================================

# Run with the fast corner alone, once with the functional SDC and once with
# the shift SDC, so that the chain hops are repaired too.
source flow/open.tcl
source flow/report_timing.tcl

set hold_mode [setting HOLD_MODE func]
set hold_from [dict get {func 6_cts shift 6_hold_func} $hold_mode]
set hold_sdc  [dict get [list func $func_sdc shift $shift_sdc] $hold_mode]

set ::clock_tree_built 1
open_checkpoint $hold_from $hold_sdc
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

file mkdir $build_dir/reports
sta::redirect_file_begin $build_dir/reports/6_hold_$hold_mode.txt
report_worst_slack -min -digits 3
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format end -digits 3
sta::redirect_file_end
report_design_area

write_checkpoint [dict get {func 6_hold_func shift 6_hold} $hold_mode]
