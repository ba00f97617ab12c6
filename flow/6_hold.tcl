# ============================================================================
# 6_hold.tcl : hold repair by mode and corner
# ============================================================================

# Each run loads one corner (CORNERS) and one mode (HOLD_MODE), between the
# checkpoints HOLD_FROM and HOLD_TO, because with both corners loaded the
# divided clocks mix their latencies.
source flow/open.tcl
source flow/report_timing.tcl

set hold_mode [setting HOLD_MODE func]
set hold_from [setting HOLD_FROM 6_cts]
set hold_to   [setting HOLD_TO 6_hold]
set hold_sdc  [dict get [list func $func_sdc shift $shift_sdc capture $capture_sdc] $hold_mode]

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
sta::redirect_file_begin $build_dir/reports/$hold_to.txt
report_worst_slack -min -digits 3
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format end -digits 3
sta::redirect_file_end
report_design_area

write_checkpoint $hold_to
