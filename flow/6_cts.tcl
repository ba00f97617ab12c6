# ============================================================================
# 6_cts.tcl : clock trees and setup repair
# ============================================================================

# Run with the slow corner alone: with both corners loaded, the timer mixes
# their latencies on the divided clocks and repairs misses that do not exist.

source flow/open.tcl
source flow/report_timing.tcl
open_checkpoint 5_place

set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ----------------------------------------------------------------------------
# Clock gates by location
# ----------------------------------------------------------------------------

source flow/clock_gates.tcl
detailed_placement

# ----------------------------------------------------------------------------
# Core reset release and scan enable trees
# ----------------------------------------------------------------------------

# Built before the clock trees, so that the builder sees its buffers placed
source flow/reset_tree.tcl
source flow/scan_enable_tree.tcl
detailed_placement

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# CORE_CLK runs down a trunk built by script to taps in each region, and the
# builder makes only the leaf trees below them. PCLK_IN and the divided
# clocks get trees of their own.
source flow/oclk_spine.tcl
source flow/clock_tree.tcl
detailed_placement

# Spare cells are dont_touch once their registers hang on the tree
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
estimate_parasitics -placement

# The SDC is read again once the tree exists, so that every clock is
# propagated before repair.
set ::clock_tree_built 1
read_flow_sdc $func_sdc
estimate_parasitics -placement

file mkdir $build_dir/reports
sta::redirect_file_begin $build_dir/reports/6_cts_tree.txt
report_clock_skew -digits 3
report_clock_latency -digits 3
report_timing_classes
sta::redirect_file_end

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
check_placement -verbose

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

sta::redirect_file_begin $build_dir/reports/6_cts_timing.txt
report_timing_classes
sta::redirect_file_end
report_design_area

write_checkpoint 6_cts
