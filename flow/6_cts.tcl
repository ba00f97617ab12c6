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
# Clock trees
# ----------------------------------------------------------------------------

estimate_parasitics -placement

# CORE_CLK enters from the north pad over the clock corridor, PCLK_IN from the
# west pad beside the capture registers. Both trees are built together, and
# without a non-default rule, which stops timing repair after the tree.
clock_tree_synthesis \
  -root_buf $cts_root_buffer \
  -buf_list $cts_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_span \
  -macro_clustering_size $cts_cluster_size \
  -macro_clustering_max_diameter $cts_gate_span \
  -distance_between_buffers $cts_buffer_spacing \
  -repair_clock_nets \
  -apply_ndr none

set_propagated_clock [all_clocks]
source flow/clock_balance.tcl
detailed_placement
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
