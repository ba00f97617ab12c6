# ============================================================================
# bad_spare_used_tied.tcl : a used spare's input left on its tie net
# ============================================================================

# Bad input for scripts/check_spares.tcl with CHECK_ECO naming the change
# file, sourced through CHECK_CASE on the change's final database. The
# inverter that the change uses is put back on its group's tie-low net.
# Checked on the database of trial E7 with
#   CHECK_ODB=build/eco/8_final.odb CHECK_ECO=eco/commit_deferred.tcl \
#     CHECK_CASE=tests/cases/bad_spare_used_tied.tcl \
#     openroad -no_init -exit -threads 2 scripts/check_spares.tcl
# the check printed
#   FAIL  connections            wrong pins (2): spare_g35_inv_0/A is in use but still on spare_g35_low_2, spare_g35_aoi21_0/Y is in use but drives nothing
#   check_spares: 8 passed, 1 failed
# and exited 1.

set block [ord::get_db_block]
set spare [find_inst spare_g35_inv_0]
set input [$spare findITerm A]
set tie   [$block findNet spare_g35_low_2]
$tie setDoNotTouch 0
$input disconnect
$input connect $tie
$tie setDoNotTouch 1
