# ============================================================================
# bad_spare_resized.tcl : one spare NAND2 swapped to the double drive
# ============================================================================

# Bad input for scripts/check_spares.tcl, sourced through CHECK_CASE after the
# database is read. Both masters have the same pins, so the connections stay
# as they were. Checked on the clock tree database of spare trial S3
# with
#   CHECK_ODB=build/flow/6_cts.odb CHECK_CASE=tests/cases/bad_spare_resized.tcl \
#     openroad -no_init -exit -threads 2 scripts/check_spares.tcl
# the check printed
#   FAIL  masters                resized (1): spare_g07_nand2_0 sg13g2_nand2_2 (want sg13g2_nand2_1)
#   check_spares: 8 passed, 1 failed
# and exited 1.

set spare [find_inst spare_g07_nand2_0]
$spare setDoNotTouch 0
$spare swapMaster [[ord::get_db] findMaster sg13g2_nand2_2]
$spare setDoNotTouch 1
