# ============================================================================
# bad_area_fill_class.tcl : fill cell read with LEF class CORE
# ============================================================================

# Bad input for scripts/cell_area.tcl, sourced through CHECK_CASE after the
# database is read. sg13g2_fill_1 loses its class CORE SPACER, so the count
# that utilization.tcl makes takes the fill cells in, while the kinds leave
# them out by name.

# Checked with CHECK_ODB on full run 6's final database and
#   CHECK_CASE=tests/cases/bad_area_fill_class.tcl openroad -no_init -exit scripts/cell_area.tcl
# the check printed
#   FAIL  categories             sum of kinds 42281 cells, 802797.6 um2, utilization.tcl 56244 cells, 828132.1 um2
# and exited 1.

set fill [[ord::get_db] findMaster sg13g2_fill_1]
$fill setType CORE
