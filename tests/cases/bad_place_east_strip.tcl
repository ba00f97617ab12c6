# ============================================================================
# bad_place_east_strip.tcl : weight macros moved east, east strip 35.1 um
# ============================================================================

# Bad input for scripts/check_placement.tcl. Both weight macros are moved
# 15 um east with their keep-outs and read registers, which leaves 35.10 um
# between their east halos and the core edge. Made on floorplan 5's placed
# database and checked with
#   BUILD_DIR=build/fp1 CASE_DIR=build/place_dev openroad -no_init -exit -threads 4 tests/cases/bad_place_east_strip.tcl
#   CHECK_ODB=build/place_dev/bad_place_east_strip.odb openroad -no_init -exit -threads 4 scripts/check_placement.tcl
# the check printed (the moved halos also cover cells that global placement
# had put in the east strip)
#   FAIL  keep_outs              46 cells: {bank_scan_tap_13 in u_core/u_linebuf/u_weight0/u_mem} {bank_scan_tap_11 in u_core/u_linebuf/u_weight0/u_mem} {bank_scan_tap_1 in u_core/u_linebuf/u_weight0/u_mem} {bank_scan_tap_2 in u_core/u_linebuf/u_weight0/u_mem} {bank_scan_tap_12 in u_core/u_linebuf/u_weight0/u_mem}
#   FAIL  east_strip             35.10 um between weight macro halo and core edge (at least 40.00)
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

move_macro u_weight0 15.0
move_macro u_weight1 15.0

set case_dir [setting CASE_DIR $build_dir/cases]
file mkdir $case_dir
write_db $case_dir/bad_place_east_strip.odb
