# ============================================================================
# 7_route.tcl : detailed routing
# ============================================================================

source flow/open.tcl

set ::clock_tree_built 1
open_checkpoint 7_groute
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
file mkdir $build_dir/reports

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

detailed_route \
  -output_drc $build_dir/reports/7_route_drc.rpt \
  -or_seed $route_seed \
  -verbose 1

check_antennas -report_file $build_dir/reports/7_antennas.txt
write_checkpoint 7_route
