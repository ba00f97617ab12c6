# ============================================================================
# bad_place_weight_stack.tcl : u_weight1 moved north, 12.66 um below u_weight0
# ============================================================================

# Bad input for scripts/check_placement.tcl. u_weight1 is moved three rows
# (11.34 um) north with its keep-out and read registers, which leaves
# 12.66 um between it and u_weight0. Its moved halo lies within the two old
# keep-outs, so it covers no cell. Made on floorplan 5's placed database and
# checked with
#   BUILD_DIR=build/fp1 CASE_DIR=build/place_dev openroad -no_init -exit -threads 4 tests/cases/bad_place_weight_stack.tcl
#   CHECK_ODB=build/place_dev/bad_place_weight_stack.odb openroad -no_init -exit -threads 4 scripts/check_placement.tcl
# the check printed
#   FAIL  weight_stack           12.66 um between u_weight0 and u_weight1 (at least 24.00)
#   check_placement: 33 passed, 1 failed, 0 skipped
# and exited 1.

source flow/open.tcl
read_views
read_db $build_dir/5_place.odb

# Moves a macro north by dy um together with its hard keep-out and its read
# registers, as the macro and placement stages would have put them
proc move_macro_north {unit dy} {
  set block  [ord::get_db_block]
  set macro  [find_inst */$unit/u_mem]
  set box    [$macro getBBox]
  set offset [um $dy]

  foreach blockage [$block getBlockages] {
    set keep [$blockage getBBox]
    if {![$blockage isSoft] && [$keep xMin] <= [$box xMin] && [$keep yMin] <= [$box yMin]
        && [$keep xMax] >= [$box xMax] && [$keep yMax] >= [$box yMax]} {
      set bounds [list [$keep xMin] [expr {[$keep yMin] + $offset}] [$keep xMax] [expr {[$keep yMax] + $offset}]]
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
    $inst setLocation $x [expr {$y + $offset}]
    $inst setPlacementStatus FIRM
  }
}

# Three rows, so that the read registers stay on their rows
move_macro_north u_weight1 [expr {3 * $row_height}]

set case_dir [setting CASE_DIR $build_dir/cases]
file mkdir $case_dir
write_db $case_dir/bad_place_weight_stack.odb
