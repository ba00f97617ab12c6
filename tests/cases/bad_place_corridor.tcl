# ============================================================================
# bad_place_corridor.tcl : u_fused2 moved east into the clock corridor
# ============================================================================

# Bad input for scripts/check_placement.tcl. u_fused2 is moved 10 um east
# with its keep-out and read registers, which leaves 40 um of corridor beside
# it and takes it off the west column. Made on floorplan 5's placed database
# and checked with
#   BUILD_DIR=build/fp1 CASE_DIR=build/place_dev openroad -no_init -exit -threads 4 tests/cases/bad_place_corridor.tcl
#   CHECK_ODB=build/place_dev/bad_place_corridor.odb openroad -no_init -exit -threads 4 scripts/check_placement.tcl
# the check printed (the moved halo also covers cells that global placement
# had put there)
#   FAIL  macro_u_fused2         row S, west column missed, MX (want MX), pins face north (want north), FIRM
#   FAIL  keep_outs              45 cells: {scan_in_buffer_4 in u_core/u_linebuf/u_fused2/u_mem} {_23899_ in u_core/u_linebuf/u_fused2/u_mem} {_29624_ in u_core/u_linebuf/u_fused2/u_mem} {_29633_ in u_core/u_linebuf/u_fused2/u_mem} {_29673_ in u_core/u_linebuf/u_fused2/u_mem}
#   FAIL  clock_corridor         40.00 um between west and east columns (at least 50.00)
#   check_placement: 31 passed, 3 failed, 0 skipped
# and exited 1.

source flow/open.tcl
read_views
read_db $build_dir/5_place.odb

# Moves a macro east by dx um together with its hard keep-out and its read
# registers, as the macro and placement stages would have put them
proc move_macro {unit dx} {
  set block  [ord::get_db_block]
  set macro  [find_inst */$unit/u_mem]
  set box    [$macro getBBox]
  set offset [um $dx]

  foreach blockage [$block getBlockages] {
    set keep [$blockage getBBox]
    if {![$blockage isSoft] && [$keep xMin] <= [$box xMin] && [$keep yMin] <= [$box yMin]
        && [$keep xMax] >= [$box xMax] && [$keep yMax] >= [$box yMax]} {
      set bounds [list [expr {[$keep xMin] + $offset}] [$keep yMin] [expr {[$keep xMax] + $offset}] [$keep yMax]]
      odb::dbBlockage_destroy $blockage
      odb::dbBlockage_create $block {*}$bounds
      break
    }
  }

  set moved [list $macro]
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && [[$inst getMaster] isSequential] && $inst ni $moved} {
        lappend moved $inst
      }
    }
  }
  foreach inst $moved {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus FIRM
  }
}

move_macro u_fused2 10.0

set case_dir [setting CASE_DIR $build_dir/cases]
file mkdir $case_dir
write_db $case_dir/bad_place_corridor.odb
