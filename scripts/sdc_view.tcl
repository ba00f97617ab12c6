# ============================================================================
# sdc_view.tcl : one mode's SDC view at one speed grade
# ============================================================================

source flow/open.tcl

set view_mode [setting VIEW_MODE func]
set netlist   [setting VIEW_NETLIST $build_dir/views/ribwort_rmsc.v]

read_views
read_verilog $netlist
link_design $design_top

# The constraints take SPEED_GRADE and ::clock_tree_built as they are read.
# read_flow_sdc is not used, because it frees scan_en, which the sign-off holds
# at the mode's value.
set view_sdc [dict get [list func $func_sdc shift $shift_sdc capture $capture_sdc] $view_mode]
set ::clock_tree_built 1
read_sdc $view_sdc

set view_file [setting VIEW_SDC $build_dir/views/ribwort_rmsc_$view_mode.sdc]
write_sdc -no_timestamp $view_file
puts "sdc_view: $view_file from $view_sdc, SPEED_GRADE [setting SPEED_GRADE 133]"
