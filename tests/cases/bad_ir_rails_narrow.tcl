# ============================================================================
# bad_ir_rails_narrow.tcl : cell rails drawn 0.04 um wide
# ============================================================================

# Bad input for scripts/ir_interior.py, sourced through --case in its solve
# and geometry sessions after the database is read. Every Metal1 rail of
# VDD and VSS is redrawn 0.04 um wide about its centre line, so that each
# cell's current runs to the nearest via stack through thin metal.

# On full run 42's database the current density item failed (153.0% on a
# Metal1 rail), while the solve gave the same drop as on the full rails
# (7.73 mV on VDD). The drop items therefore do not see a narrowed rail, and
# tests/cases/bad_ir_interior_events.sed is their bad input.

set narrow [ord::microns_to_dbu 0.04]
foreach name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal1"} {
        continue
      }
      set y0 [expr {([$box yMin] + [$box yMax] - $narrow) / 2}]
      odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] $y0 [$box xMax] [expr {$y0 + $narrow}] \
        [$box getWireShapeType]
      odb::dbSBox_destroy $box
    }
  }
}
