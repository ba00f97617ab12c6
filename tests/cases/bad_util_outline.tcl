# ============================================================================
# bad_util_outline.tcl : die 20 um wider than the outline
# ============================================================================

# Bad input for scripts/utilization.tcl, sourced through CHECK_CASE after the
# database is read. The core stays as it is, so the utilization does not
# change. Checked on floorplan 5's final database with
#   CHECK_ODB=build/fp1/8_final.odb CHECK_CASE=tests/cases/bad_util_outline.tcl \
#     openroad -no_init -exit -threads 4 scripts/utilization.tcl
# the check printed
#   FAIL  outline                die 2682.1 x 2160.0 um, outline 2662.1 x 2160.0 um
#   utilization: 3 passed, 1 failed
# and exited 1.

set block [ord::get_db_block]
set die [$block getDieArea]
set wider [odb::Rect]
$wider init [$die xMin] [$die yMin] [expr {int([$die xMax] + [um 20.0])}] [$die yMax]
$block setDieArea $wider
