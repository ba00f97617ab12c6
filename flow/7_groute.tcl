# ============================================================================
# 7_groute.tcl : global routing, antennas and fill cells
# ============================================================================

source flow/open.tcl
source flow/report_timing.tcl

set ::clock_tree_built 1
open_checkpoint 6_hold
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

file mkdir $build_dir/reports

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_iterations 100 -allow_congestion \
  -congestion_report_file $build_dir/reports/7_congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair with routed wire loads
# ----------------------------------------------------------------------------

# Placement underestimates the long nets across the channels, so slew and
# setup are repaired again on the global routes.
# The boundary cells were placed by hand and are FIRM: they keep their size,
# since a larger cell would overlap its fixed neighbour. The SRAM read
# registers were held only through global placement. They become movable
# instead, because dont_touch also locks their scan-enable pins, which
# repair_design may have to buffer.
proc driven_by_macro {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [[[$other getInst] getMaster] isBlock]} {
        return 1
      }
    }
  }
  return 0
}

foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  if {[driven_by_macro $inst]} {
    $inst setPlacementStatus PLACED
  } else {
    $inst setDoNotTouch 1
  }
}

# The repair runs on the first routes' parasitics and the design is routed
# again from scratch after it. Incremental routing during the repair stopped
# one placement on its first move with GRT-0228, an edge usage of 65535,
# which is a count gone below zero, not congestion.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
global_route -congestion_iterations 100 -allow_congestion \
  -congestion_report_file $build_dir/reports/7_congestion_repair.rpt

estimate_parasitics -global_routing
sta::redirect_file_begin $build_dir/reports/7_groute_timing.txt
report_timing_classes
sta::redirect_file_end

# ----------------------------------------------------------------------------
# Antennas and fill cells
# ----------------------------------------------------------------------------

if {$antenna_iterations > 0} {
  repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin 30
  check_placement -verbose
}

# Decaps and fill go in before detailed routing, so that the router sees them
source flow/decaps.tcl
filler_placement $fill_cells
connect_supplies
write_checkpoint 7_groute

