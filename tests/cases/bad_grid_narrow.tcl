# ============================================================================
# bad_grid_narrow.tcl : macro grid stripes drawn 0.01 um wide
# ============================================================================

# Bad input for scripts/current_density.py, sourced through --case in its
# geometry session after the database is read. Every Metal5 stripe of VDD
# and VSS is redrawn 0.01 um wide about its centre line, while the current
# files stay those of the full grid.

# Checked on the routed database, with current files from analyze_power_grid
# fed at the six supply pad stubs (no sign-off ir output existed yet), with
#   scripts/current_density.py IR_FOLDER --odb build/flow/8_final.odb \
#     --case tests/cases/bad_grid_narrow.tcl
# the check printed
#   167.6%  VSS     0.034 mA  Metal5 (2473.24, 1755.62) to (2475.52, 1755.62), 0.01 um wide
#   FAIL  current_density        worst 167.6% of DCCURRENTDENSITY
# where the full grid gave 35.7% on Metal1, and exited 1.

set narrow [ord::microns_to_dbu 0.01]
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
