# ============================================================================
# bad_bank_far.tcl : one serializer bank register moved to the west band
# ============================================================================

# Bad input for scripts/port_checks.tcl, sourced through CHECK_CASE after the
# constraints and before the parasitics are estimated. rise_bank[5] is moved
# 2000 um west of its place, so that its path to the ser_data[5] pad crosses
# the core. With CHECK_SPEF set the move changes no parasitic and the case
# shows nothing.

# Checked on the routed database with
#   CORNERS=slow CHECK_SPEF= CHECK_ODB=build/flow/8_final.odb \
#     CHECK_CASE=tests/cases/bad_bank_far.tcl openroad -no_init -exit scripts/port_checks.tcl
# the check printed
#   ser_data[5]      0.387    5.984   -1.880    3.352
#   FAIL  serializer_window      negative slack at {ser_data[5]}
# where the same run without the case passed the window, and exited 1.

set register [find_inst {u_core/u_output/rise_bank\[5\]_reg}]
lassign [$register getLocation] x y
$register setPlacementStatus PLACED
$register setLocation [expr {$x - [um 2000]}] $y
