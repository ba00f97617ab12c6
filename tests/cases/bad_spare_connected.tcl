# ============================================================================
# bad_spare_connected.tcl : one spare NAND2 output driving a new buffer
# ============================================================================

# Bad input for scripts/check_spares.tcl, sourced through CHECK_CASE after the
# database is read. The load stands on the spare itself, so it is within
# reach of its group and only the connection rule sees the change. Checked
# on the clock tree database of spare trial S3 with
#   CHECK_ODB=build/flow/6_cts.odb CHECK_CASE=tests/cases/bad_spare_connected.tcl \
#     openroad -no_init -exit -threads 2 scripts/check_spares.tcl
# the check printed
#   FAIL  connections            wrong pins (1): spare_g07_nand2_0/Y drives case_spare_output
#   check_spares: 8 passed, 1 failed
# and exited 1.

set block [ord::get_db_block]
set spare [find_inst spare_g07_nand2_0]
set net   [odb::dbNet_create $block case_spare_output]
set load  [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] case_spare_load]
lassign [$spare getLocation] x y
$load setLocation $x $y
$load setPlacementStatus PLACED

$spare setDoNotTouch 0
[$spare findITerm Y] connect $net
$spare setDoNotTouch 1
[$load findITerm A] connect $net
