# ============================================================================
# bad_place_read_far.tcl : one u_weight0 read register out of reach
# ============================================================================

# Bad input for scripts/check_placement.tcl. rdata[15] of u_weight0 is moved
# 11 rows (41.58 um) south inside the register gap, beyond the 30 um reach of
# its A_DOUT pin. Made on floorplan 5's placed database and checked with
#   BUILD_DIR=build/fp1 CASE_DIR=build/place_dev openroad -no_init -exit -threads 4 tests/cases/bad_place_read_far.tcl
#   CHECK_ODB=build/place_dev/bad_place_read_far.odb openroad -no_init -exit -threads 4 scripts/check_placement.tcl
# the check printed
#   FAIL  read_registers_turned  64 registers on A_DOUT of 2 macros, farthest 61.0 um from its pin (u_core/u_linebuf/u_weight0/rdata[15]_reg), at most 30 um
#   check_placement: 33 passed, 1 failed, 0 skipped
# and exited 1.

source flow/open.tcl
read_views
read_db $build_dir/5_place.odb

set register [find_inst {u_core/u_linebuf/u_weight0/rdata\[15\]_reg}]
lassign [$register getLocation] x y
$register setPlacementStatus PLACED
$register setLocation $x [expr {$y - [um [expr {11 * $row_height}]]}]
$register setPlacementStatus FIRM

set case_dir [setting CASE_DIR $build_dir/cases]
file mkdir $case_dir
write_db $case_dir/bad_place_read_far.odb
