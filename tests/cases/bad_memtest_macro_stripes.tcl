# ============================================================================
# bad_memtest_macro_stripes.tcl : macro grid stripes drawn 0.1 um wide
# ============================================================================

# Bad input for scripts/memtest_grid.py, sourced through --case in both its
# solve and its geometry sessions after the database is read. Every Metal5
# stripe of VDD and VSS is redrawn 0.1 um wide about its centre line, a
# sixteenth of the built 1.6 um, so that the solver sends the macros' test
# current through the narrow stripes too.

set narrow [ord::microns_to_dbu 0.1]
foreach name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal5"} {
        continue
      }
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      if {$x1 - $x0 > $y1 - $y0} {
        set y0 [expr {($y0 + $y1 - $narrow) / 2}]
        set y1 [expr {$y0 + $narrow}]
      } else {
        set x0 [expr {($x0 + $x1 - $narrow) / 2}]
        set x1 [expr {$x0 + $narrow}]
      }
      odb::dbSBox_create $swire [$box getTechLayer] $x0 $y0 $x1 $y1 [$box getWireShapeType]
      odb::dbSBox_destroy $box
    }
  }
}
