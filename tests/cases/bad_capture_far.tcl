# ============================================================================
# bad_capture_far.tcl : one capture register moved away from its pad
# ============================================================================

# Bad input for scripts/clock_checks.tcl, sourced through CHECK_CASE after the
# constraints and before the parasitics are estimated. The sen_data[6]
# capture register is moved 1500 um east of its place, so that its clock and
# data wires run across the core. With CHECK_SPEF set the move changes no
# parasitic and the case shows nothing.

# Checked on the routed database with
#   CORNERS=slow CHECK_SPEF= CHECK_ODB=build/flow/8_final.odb \
#     CHECK_CASE=tests/cases/bad_capture_far.tcl openroad -no_init -exit scripts/clock_checks.tcl
# the check printed
#   skew 0.560 ns after 0.141 ns shared path credit
#   FAIL  capture_skew           0.560 ns, at most 0.5
# where the same run without the case printed PASS at 0.093 ns, and exited 1.

set register [find_inst {u_core/u_capture/sen_data_q\[6\]_reg}]
lassign [$register getLocation] x y
$register setPlacementStatus PLACED
$register setLocation [expr {$x + [um 1500]}] $y
