# ============================================================================
# bad_halo_missing.tcl : keep-out of u_raw2 removed
# ============================================================================

# Bad input for scripts/utilization.tcl, sourced through CHECK_CASE after the
# database is read. The hard blockage around u_raw2 is destroyed, as if the
# macro stage had not made it.

# Checked on floorplan 5's final database with
#   CHECK_ODB=build/fp1/8_final.odb CHECK_CASE=tests/cases/bad_halo_missing.tcl \
#     openroad -no_init -exit -threads 4 scripts/utilization.tcl
# the check printed
#   PASS  macros                 10 macros, 9 hard blockages
#   FAIL  halo_blockages         no blockage covers the halo of u_core/u_linebuf/u_raw2/u_mem
#   utilization: 3 passed, 1 failed
# and exited 1.

set macro [find_inst */u_raw2/u_mem]
set box   [$macro getBBox]
foreach blockage [[ord::get_db_block] getBlockages] {
  set keep [$blockage getBBox]
  if {![$blockage isSoft] && [$keep xMin] <= [$box xMin] && [$keep yMin] <= [$box yMin]
      && [$keep xMax] >= [$box xMax] && [$keep yMax] >= [$box yMax]} {
    odb::dbBlockage_destroy $blockage
  }
}
