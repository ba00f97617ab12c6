# ============================================================================
# 9_views.tcl : timing model of the chip for one corner
# ============================================================================

# One session per corner: with several corners loaded, the fast model takes
# the slow corner's clock-to-output delays.
source flow/open.tcl

set ::clock_tree_built 1

# The model is written from the functional constraints without their driving
# cell: write_timing_model counts a port's driving cell into every arc of the
# model (the clock ports' too), and the board's drivers are the integrator's.
# The model's input tables are indexed by the transition at the pin instead.
file mkdir $build_dir/views
set views_sdc $build_dir/9_views_func.sdc
set in [open $func_sdc]
set out [open $views_sdc w]
set dropped 0
while {[gets $in line] >= 0} {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    incr dropped
    continue
  }
  puts $out $line
}
close $in
close $out
if {$dropped == 0} {
  error "9_views: no set_driving_cell found in $func_sdc; the filter is stale"
}
open_checkpoint 8_final $views_sdc
set corner [lindex $corners 0]
read_spef -corner $corner $build_dir/8_final_$corner.spef

write_timing_model -scene $corner -library_name ribwort_rmsc_$corner \
  $build_dir/views/ribwort_rmsc_$corner.lib
