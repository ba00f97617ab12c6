# ============================================================================
# bad_place_register_gap.tcl : weight macros moved west, register gap 62 um
# ============================================================================

# Bad input for scripts/check_placement.tcl. Both weight macros are moved
# 50 um west with their keep-outs and read registers, which leaves 62 um
# between the east macro column and their pin edges. Made on floorplan 5's
# placed database and checked with
#   BUILD_DIR=build/fp1 CASE_DIR=build/place_dev openroad -no_init -exit -threads 4 tests/cases/bad_place_register_gap.tcl
#   CHECK_ODB=build/place_dev/bad_place_register_gap.odb openroad -no_init -exit -threads 4 scripts/check_placement.tcl
# the check printed (the moved halos also cover cells that global placement
# had put in the register gap)
#   FAIL  keep_outs              1208 cells: {place24096 in u_core/u_linebuf/u_weight0/u_mem} {place24092 in u_core/u_linebuf/u_weight0/u_mem} {place24089 in u_core/u_linebuf/u_weight0/u_mem} {place24088 in u_core/u_linebuf/u_weight0/u_mem} {_22289_ in u_core/u_linebuf/u_weight0/u_mem}
#   FAIL  register_gap           62.00 um between east column and weight pin edges (at least 72.00)
#   check_placement: 32 passed, 2 failed, 0 skipped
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

move_macro u_weight0 -50.0
move_macro u_weight1 -50.0

set case_dir [setting CASE_DIR $build_dir/cases]
file mkdir $case_dir
write_db $case_dir/bad_place_register_gap.odb
