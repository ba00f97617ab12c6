# ============================================================================
# bad_spare_missing.tcl : every cell of spare group g07 destroyed
# ============================================================================

# Bad input for scripts/check_spares.tcl, sourced through CHECK_CASE after the
# database is read. The database refuses to destroy a dont_touch instance or
# to disconnect a dont_touch net, so both flags are lifted first; the
# group's tie nets stay, with nothing on them. The cells around g07 lose
# their nearest group as well. Checked on the clock tree database of
# spare trial S3 with
#   CHECK_ODB=build/flow/6_cts.odb CHECK_CASE=tests/cases/bad_spare_missing.tcl \
#     openroad -no_init -exit -threads 2 scripts/check_spares.tcl
# the check printed
#   FAIL  groups                 missing (1): g07
#   FAIL  reach                  185 of 34794 logic cells over 200 um from a group centre, worst 266.2 um (place25609 at (1214.4, 542.4))
#   FAIL  reach_blocked          62 of 246 cells in the corridor and east strip over 360 um, worst 453.1 um (u_core/u_remosaic/g_direction[3].g_samples.g_gradient.gradient[11]_reg at (1216.1, 357.2))
#   check_spares: 6 passed, 3 failed
# and exited 1.

set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[string match spare_g07_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}
foreach inst [find_insts spare_g07_*] {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
