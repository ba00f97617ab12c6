# ============================================================================
# bad_spare_missing.tcl : every cell of spare group g07 destroyed
# ============================================================================

# Bad input for scripts/check_spares.tcl, sourced through CHECK_CASE after the
# database is read. The database refuses to destroy a dont_touch instance or
# to disconnect a dont_touch net, so both flags are lifted first; the
# group's tie nets stay, with nothing on them. The cells around g07 lose
# their nearest group as well. Checked on the clock tree database of the
# first build with spares with
#   CHECK_ODB=build/flow/6_cts.odb CHECK_CASE=tests/cases/bad_spare_missing.tcl \
#     openroad -no_init -exit -threads 2 scripts/check_spares.tcl
# the check printed
#   FAIL  groups                 missing (1): g07
#   FAIL  reach                  143 of 34729 logic cells over 200 um from a group centre, worst 265.1 um (clock_leaf_44 at (1020.2, 546.2))
#   check_spares: 6 passed, 2 failed
# and exited 1.

set block [ord::get_db_block]
foreach side {low high} {
  [$block findNet spare_g07_$side] setDoNotTouch 0
}
foreach inst [find_insts spare_g07_*] {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
