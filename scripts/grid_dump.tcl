# ============================================================================
# grid_dump.tcl : supply wiring of a grid checkpoint as text
# ============================================================================

# Writes the special wiring and pins of VDD and VSS and the vias that the
# grid generator made, for scripts/grid_swap.tcl to build into another
# database.

source flow/open.tcl

read_db [setting GRID_ODB $build_dir/4_pdn.odb]
set block [ord::get_db_block]
set out [open $::env(GRID_DUMP) w]

foreach via [$block getVias] {
  puts $out "block_via [$via getName]"
  foreach box [$via getBoxes] {
    puts $out "via_box [$via getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}

foreach name {VDD VSS} {
  foreach port [[$block findNet $name] getBTerms] {
    foreach pin [$port getBPins] {
      puts $out "pin $name [$port getName]"
      foreach box [$pin getBoxes] {
        puts $out "pin_box [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  foreach swire [[$block findNet $name] getSWires] {
    puts $out "swire $name [$swire getWireType]"
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        puts $out "wire [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]"
        continue
      }
      lassign [$box getViaXY] x y
      set via [$box getTechVia]
      if {$via ne "NULL"} {
        puts $out "tech_via [$via getName] $x $y [$box getWireShapeType]"
      } else {
        puts $out "via [[$box getBlockVia] getName] $x $y [$box getWireShapeType]"
      }
    }
  }
}
close $out
puts "grid_dump: wrote $::env(GRID_DUMP)"
