# ============================================================================
# bad_place_weight_r0.tcl : u_weight0 turned R0 in place of R270
# ============================================================================

# Bad input for scripts/check_placement.tcl. u_weight0 is turned about its
# origin, which puts the R0 box above the north core edge and 235.76 um past
# the east core edge. The macro thus also leaves its keep-out, its halo
# covers two tie cells west of it, and its A_DOUT pins move away from the
# read registers. Made on floorplan 5's placed database and checked with
#   BUILD_DIR=build/fp1 CASE_DIR=build/place_dev openroad -no_init -exit -threads 4 tests/cases/bad_place_weight_r0.tcl
#   CHECK_ODB=build/place_dev/bad_place_weight_r0.odb openroad -no_init -exit -threads 4 scripts/check_placement.tcl
# the check printed
#   FAIL  macro_u_weight0        off the north core edge, east of the macro columns, R0 (want R270), pins face south (want west), FIRM
#   FAIL  keep_outs              2 cells: {u_core/u_linebuf/u_weight0/u_mem_5349 in u_core/u_linebuf/u_weight0/u_mem} {u_core/u_linebuf/u_weight0/u_mem_11457 in u_core/u_linebuf/u_weight0/u_mem}
#   FAIL  halo_blockages         no blockage over u_core/u_linebuf/u_weight0/u_mem
#   FAIL  east_strip             -247.76 um between weight macro halo and core edge (at least 40.00)
#   FAIL  read_registers_turned  64 registers on A_DOUT of 2 macros, farthest 831.5 um from its pin (u_core/u_linebuf/u_weight0/rdata[31]_reg), at most 30 um
#   check_placement: 29 passed, 5 failed, 0 skipped
# and exited 1.

source flow/open.tcl
read_views
read_db $build_dir/5_place.odb

set macro [find_inst */u_weight0/u_mem]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setPlacementStatus FIRM

set case_dir [setting CASE_DIR $build_dir/cases]
file mkdir $case_dir
write_db $case_dir/bad_place_weight_r0.odb
