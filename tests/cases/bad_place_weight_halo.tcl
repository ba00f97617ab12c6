# ============================================================================
# bad_place_weight_halo.tcl : hard keep-out of u_weight1 removed
# ============================================================================

# Bad input for scripts/check_placement.tcl. The hard blockage around the
# turned macro u_weight1 is destroyed, as if the macro stage had not made it.
# Made on floorplan 5's placed database and checked with
#   BUILD_DIR=build/fp1 CASE_DIR=build/place_dev openroad -no_init -exit -threads 4 tests/cases/bad_place_weight_halo.tcl
#   CHECK_ODB=build/place_dev/bad_place_weight_halo.odb openroad -no_init -exit -threads 4 scripts/check_placement.tcl
# the check printed
#   FAIL  halo_blockages         no blockage over u_core/u_linebuf/u_weight1/u_mem
#   check_placement: 33 passed, 1 failed, 0 skipped
# and exited 1.

source flow/open.tcl
read_views
read_db $build_dir/5_place.odb

set macro [find_inst */u_weight1/u_mem]
set box   [$macro getBBox]
foreach blockage [[ord::get_db_block] getBlockages] {
  set keep [$blockage getBBox]
  if {![$blockage isSoft] && [$keep xMin] <= [$box xMin] && [$keep yMin] <= [$box yMin]
      && [$keep xMax] >= [$box xMax] && [$keep yMax] >= [$box yMax]} {
    odb::dbBlockage_destroy $blockage
  }
}

set case_dir [setting CASE_DIR $build_dir/cases]
file mkdir $case_dir
write_db $case_dir/bad_place_weight_halo.odb
