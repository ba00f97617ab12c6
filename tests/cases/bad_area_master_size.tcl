# ============================================================================
# bad_area_master_size.tcl : sg13g2_buf_16 one site wider than the kit's
# ============================================================================

# Bad input for scripts/cell_area.tcl, sourced through CHECK_CASE after the
# database is read. The database's copy of sg13g2_buf_16 grows by one site,
# as a database built on other views of the kit would carry it.

# Checked with CHECK_ODB on full run 6's final database and
#   CHECK_CASE=tests/cases/bad_area_master_size.tcl openroad -no_init -exit scripts/cell_area.tcl
# the check printed
#   FAIL  masters                masters unlike the kit's LEF: sg13g2_buf_16 (size differs)
# and exited 1.

set buffer [[ord::get_db] findMaster sg13g2_buf_16]
$buffer setWidth [expr {[$buffer getWidth] + [um 0.48]}]
