# ============================================================================
# bad_place_die_wide.tcl : die widened 183.8 um east, past the area goal
# ============================================================================

# Bad input for scripts/check_placement.tcl. The die's east edge is moved
# 183.8 um east, to 2845.9 x 2160 um. That is the narrowest die in steps of
# 0.1 um whose area exceeds the goal of 6147000 um2. The pads stay where
# they were, 183.8 um inside the new east edge, so the 19 east pads are out
# of reach of their edge and the pad side check fails as well. Made on
# floorplan 5's placed database and checked with
#   BUILD_DIR=build/fp1 CASE_DIR=build/place_dev openroad -no_init -exit -threads 4 tests/cases/bad_place_die_wide.tcl
#   CHECK_ODB=build/place_dev/bad_place_die_wide.odb openroad -no_init -exit -threads 4 scripts/check_placement.tcl
# the check printed
#   FAIL  die_area               6147144 um2 (at most 6147000)
#   FAIL  pad_sides              g_ser_data[0].u_pad (ser_data[0]) on core, wanted east; g_ser_data[10].u_pad (ser_data[10]) on core, wanted east; g_ser_data[11].u_pad (ser_data[11]) on core, wanted east; g_ser_data[1].u_pad (ser_data[1]) on core, wanted east; g_ser_data[2].u_pad (ser_data[2]) on core, wanted east; g_ser_data[3].u_pad (ser_data[3]) on core, wanted east; g_ser_data[4].u_pad (ser_data[4]) on core, wanted east; g_ser_data[5].u_pad (ser_data[5]) on core, wanted east; g_ser_data[6].u_pad (ser_data[6]) on core, wanted east; g_ser_data[7].u_pad (ser_data[7]) on core, wanted east; g_ser_data[8].u_pad (ser_data[8]) on core, wanted east; g_ser_data[9].u_pad (ser_data[9]) on core, wanted east; u_pad_iovdd_e0 () on core, wanted east; u_pad_iovdd_e1 () on south, wanted east; u_pad_iovss_e0 () on core, wanted east; u_pad_iovss_e1 () on north, wanted east; u_pad_oclk (oclk) on core, wanted east; u_pad_ser_fv (ser_fv) on core, wanted east; u_pad_ser_lv (ser_lv) on core, wanted east
#   check_placement: 32 passed, 2 failed, 0 skipped
# and exited 1.

source flow/open.tcl
read_views
read_db $build_dir/5_place.odb

set block [ord::get_db_block]
set die   [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + [um 183.8]}] [$die yMax]]

set case_dir [setting CASE_DIR $build_dir/cases]
file mkdir $case_dir
write_db $case_dir/bad_place_die_wide.odb
