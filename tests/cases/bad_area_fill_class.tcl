# ============================================================================
# bad_area_fill_class.tcl : fill cell read with LEF class CORE
# ============================================================================

# Bad input for scripts/cell_area.tcl, sourced through CHECK_CASE after the
# database is read. sg13g2_fill_1 loses its class CORE SPACER, so the count
# that utilization.tcl makes takes the fill cells in, while the kinds leave
# them out by name.

# Checked on floorplan 5's final database with
#   CHECK_ODB=build/fp1/8_final.odb CHECK_CASE=tests/cases/bad_area_fill_class.tcl \
#     openroad -no_init -exit -threads 4 scripts/cell_area.tcl
# the check printed
#   FAIL  categories             sum of kinds 42695 cells, 786566.0 um2, utilization.tcl 56750 cells, 812067.4 um2
#   cell_area: 2 passed, 1 failed
# and exited 1.

set fill [[ord::get_db] findMaster sg13g2_fill_1]
$fill setType CORE
