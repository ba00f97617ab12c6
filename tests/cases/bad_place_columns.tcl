# ============================================================================
# bad_place_columns.tcl : macro columns moved apart, west band too narrow
# ============================================================================

# Bad input for scripts/check_placement.tcl. The west column is moved 10 um
# west and the east column 30 um east, each macro with its keep-out and read
# registers. The west band is then 50 um. The register gap (82 um) and the
# east region (250.88 um) stay above their minimums. Made on floorplan 5's
# placed database and checked with
#   BUILD_DIR=build/fp1 CASE_DIR=build/place_dev openroad -no_init -exit -threads 4 tests/cases/bad_place_columns.tcl
#   CHECK_ODB=build/place_dev/bad_place_columns.odb openroad -no_init -exit -threads 4 scripts/check_placement.tcl
# the check printed (the moved halos also cover cells that global placement
# had put there)
#   FAIL  keep_outs              787 cells: {_24906_ in u_core/u_linebuf/u_fused0/u_mem} {_24918_ in u_core/u_linebuf/u_fused0/u_mem} {place23679 in u_core/u_linebuf/u_fused0/u_mem} {_29937_ in u_core/u_linebuf/u_fused0/u_mem} {_29940_ in u_core/u_linebuf/u_fused0/u_mem}
#   FAIL  west_band              50.00 um between core edge and west column (at least 60.00)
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

foreach unit {u_raw0 u_raw2 u_fused0 u_fused2} {
  move_macro $unit -10.0
}
foreach unit {u_raw1 u_raw3 u_fused1 u_fused3} {
  move_macro $unit 30.0
}

set case_dir [setting CASE_DIR $build_dir/cases]
file mkdir $case_dir
write_db $case_dir/bad_place_columns.odb
