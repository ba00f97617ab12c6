# ============================================================================
# bad_spare_far.tcl : one logic cell moved beyond spare reach
# ============================================================================

# Bad input for scripts/check_spares.tcl, sourced through CHECK_CASE after the
# database is read. Every piece of free core holds a group, so the only spots
# beyond spare_reach are over the macros: the first sg13g2_nand2_1 of the
# logic goes to the core point farthest from every group, on a 10 um grid,
# where it overlaps a macro. No spare cell moves. Checked on the clock tree
# database of spare trial S3 with
#   CHECK_ODB=build/flow/6_cts.odb CHECK_CASE=tests/cases/bad_spare_far.tcl \
#     openroad -no_init -exit -threads 2 scripts/check_spares.tcl
# the check printed
#   FAIL  reach                  1 of 34794 logic cells over 200 um from a group centre, worst 378.3 um (_18623_ at (1726.1, 1079.7))
#   check_spares: 8 passed, 1 failed
# and exited 1.

set block [ord::get_db_block]
set core  [$block getCoreArea]

# Group centres
set boxes [dict create]
foreach inst [find_insts spare_g*] {
  regexp {^spare_(g[0-9]+)_} [$inst getName] -> group
  set box [$inst getBBox]
  dict lappend boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set centres {}
dict for {group cell_boxes} $boxes {
  set x0 [tcl::mathfunc::min {*}[lmap box $cell_boxes {lindex $box 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $cell_boxes {lindex $box 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $cell_boxes {lindex $box 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $cell_boxes {lindex $box 3}]]
  lappend centres [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# Farthest point of the core
set step [um 10.0]
set best {0 0 0}
for {set x [expr {[$core xMin] + $step}]} {$x < [$core xMax] - $step} {incr x $step} {
  for {set y [expr {[$core yMin] + $step}]} {$y < [$core yMax] - $step} {incr y $step} {
    set nearest ""
    foreach centre $centres {
      lassign $centre gx gy
      set distance [expr {abs($x - $gx) + abs($y - $gy)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > [lindex $best 0]} {
      set best [list $nearest $x $y]
    }
  }
}
lassign $best distance x y

# Moved cell
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_nand2_1" && ![string match spare_* [$inst getName]]} {
    set cell $inst
    break
  }
}
$cell setPlacementStatus PLACED
$cell setLocation $x $y
puts [format "case: %s moved to (%.1f, %.1f), %.1f um from the nearest group" \
  [plain_name $cell] [dbu $x] [dbu $y] [dbu $distance]]
