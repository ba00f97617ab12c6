# ============================================================================
# bad_util_low.tcl : tie cells destroyed, utilization below 51%
# ============================================================================

# Bad input for scripts/utilization.tcl, sourced through CHECK_CASE after the
# database is read. Every tie cell but the spare groups' own is destroyed,
# which takes 52313 um2 off
# the 786566 um2 of standard cells and leaves the die and the macros as they
# are. Checked on floorplan 5's final database with
#   CHECK_ODB=build/fp1/8_final.odb CHECK_CASE=tests/cases/bad_util_low.tcl \
#     openroad -no_init -exit -threads 4 scripts/utilization.tcl
# the check printed
#   FAIL  utilization            49.1% of the free area (52% within 1 point)
#   utilization: 3 passed, 1 failed
# and exited 1.

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo} && ![string match spare_* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
