# ============================================================================
# flip_macro.tcl : placed design with u_raw2 turned to face south
# ============================================================================

# Bad input for scripts/check_placement.tcl. Made and checked with
#   openroad -no_init -exit tests/cases/flip_macro.tcl
#   CHECK_ODB=build/flow/cases/flip_macro.odb openroad -no_init -exit scripts/check_placement.tcl
# the check printed (turning the macro also moves its box)
#   FAIL  macro_u_raw2           row A2 missed, R0 (want MX), pins face south, FIRM
#   FAIL  keep_outs              3364 cells: {_18524_ in u_core/u_linebuf/u_raw2/u_mem} ...
#   FAIL  halo_blockages         no blockage over u_core/u_linebuf/u_raw2/u_mem
#   check_placement: 18 passed, 3 failed, 1 skipped
# and exited 1.

source flow/open.tcl
read_views
read_db $build_dir/5_place.odb

set macro [find_inst */u_raw2/u_mem]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setPlacementStatus FIRM

file mkdir $build_dir/cases
write_db $build_dir/cases/flip_macro.odb
