# ============================================================================
# spare_plan.tcl : spare group sites on a lattice over free core
# ============================================================================

# Each lattice cell gets one group in every piece of free core it holds that
# is wide and tall enough for logic. Free means inside the core and outside
# the macros, their keep-outs and the soft blockages: the corridor and the
# east strip hold the trunk, the reset buffers and the scripted output stage,
# and spare registers there stretched the CORE_CLK leaf trees. The group
# stands at the free point nearest the piece's centroid. Used by the
# placement stage and by the spare check, so both see the same sites.

# Gaps of at most 60 um between two macros of one row: the corridor
proc spare_corridors {block} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [dbu [$box xMin]] [dbu [$box yMin]] [dbu [$box xMax]] [dbu [$box yMax]]]
    }
  }
  set boxes {}
  foreach west $macros {
    foreach east $macros {
      lassign $west wx0 wy0 wx1 wy1
      lassign $east ex0 ey0 ex1 ey1
      if {abs($wy0 - $ey0) < 1.0 && abs($wy1 - $ey1) < 1.0 && $ex0 > $wx1 && $ex0 - $wx1 <= 60.0} {
        lappend boxes [list $wx1 $wy0 $ex0 $wy1]
      }
    }
  }
  return $boxes
}

# Soft blockages (the corridor beside the stack, the east strip) and the
# corridor's other pieces
proc spare_far_zones {block} {
  set boxes [spare_corridors $block]
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend boxes [list [dbu [$box xMin]] [dbu [$box yMin]] [dbu [$box xMax]] [dbu [$box yMax]]]
    }
  }
  return $boxes
}

# The east strip is an obstacle only within east_strip_width of the core
# edge, where the output stage stands. The rest of a wider strip holds no
# logic, and spare groups there keep the pad drives within reach.
proc spare_obstacles {block} {
  global east_strip_width
  set core_x1 [dbu [[$block getCoreArea] xMax]]
  set boxes [spare_corridors $block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [dbu [$box xMin]] [dbu [$box yMin]] [dbu [$box xMax]] [dbu [$box yMax]]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set x0 [dbu [$box xMin]]
    if {[$blockage isSoft] && abs([dbu [$box xMax]] - $core_x1) < 0.01} {
      set x0 [expr {max($x0, $core_x1 - $east_strip_width)}]
    }
    lappend boxes [list $x0 [dbu [$box yMin]] [dbu [$box xMax]] [dbu [$box yMax]]]
  }
  return $boxes
}

proc spare_point_free {boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

# Group sites: a list of {name x y lattice_x0 lattice_y0 lattice_x1 lattice_y1}
proc spare_plan {block} {
  global spare_columns spare_rows spare_sample spare_min_piece
  set core [$block getCoreArea]
  set cx0 [dbu [$core xMin]]
  set cy0 [dbu [$core yMin]]
  set cx1 [dbu [$core xMax]]
  set cy1 [dbu [$core yMax]]
  set boxes [spare_obstacles $block]
  set pitch_x [expr {($cx1 - $cx0) / $spare_columns}]
  set pitch_y [expr {($cy1 - $cy0) / $spare_rows}]
  set steps_x [expr {int(floor($pitch_x / $spare_sample))}]
  set steps_y [expr {int(floor($pitch_y / $spare_sample))}]
  set sites {}
  set index 0
  for {set row 0} {$row < $spare_rows} {incr row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
      set lx0 [expr {$cx0 + $column * $pitch_x}]
      set ly0 [expr {$cy0 + $row * $pitch_y}]

      # Free sample points of the lattice cell
      array unset free
      for {set i 0} {$i < $steps_x} {incr i} {
        for {set j 0} {$j < $steps_y} {incr j} {
          set x [expr {$lx0 + ($i + 0.5) * $pitch_x / $steps_x}]
          set y [expr {$ly0 + ($j + 0.5) * $pitch_y / $steps_y}]
          if {[spare_point_free $boxes $x $y]} {
            set free($i,$j) [list $x $y]
          }
        }
      }

      # Connected pieces, in sample order
      foreach key [lsort -dictionary [array names free]] {
        if {![info exists free($key)]} {
          continue
        }
        set piece {}
        set stack [list $key]
        set seen($key) 1
        while {[llength $stack]} {
          set stack [lassign $stack current]
          lappend piece $free($current)
          lassign [split $current ,] i j
          foreach {di dj} {1 0 -1 0 0 1 0 -1} {
            set next "[expr {$i + $di}],[expr {$j + $dj}]"
            if {[info exists free($next)] && ![info exists seen($next)]} {
              set seen($next) 1
              lappend stack $next
            }
          }
        }
        foreach point $piece {
          lassign $point x y
          set ki [expr {int(($x - $lx0) * $steps_x / $pitch_x)}]
          set kj [expr {int(($y - $ly0) * $steps_y / $pitch_y)}]
          unset free($ki,$kj)
        }
        array unset seen

        # Pieces narrower or lower than a group's room are left out
        set xs [lmap point $piece {lindex $point 0}]
        set ys [lmap point $piece {lindex $point 1}]
        set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$width < $spare_min_piece || $height < $spare_min_piece} {
          continue
        }
        set mx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set my [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set best ""
        foreach point $piece {
          lassign $point x y
          set distance [expr {abs($x - $mx) + abs($y - $my)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $x $y]
          }
        }
        lappend sites [list [format "g%02d" $index] [lindex $best 1] [lindex $best 2] \
          $lx0 $ly0 [expr {$lx0 + $pitch_x}] [expr {$ly0 + $pitch_y}]]
        incr index
      }
    }
  }
  return $sites
}

# Cells of a group as {kind master} pairs: the mix, then enough tie-low cells
# that none drives more than spare_tie_fanout inputs, then one tie-high cell
# for the registers' resets
proc spare_group_cells {} {
  global spare_mix spare_tie_fanout tie_low tie_high
  set cells {}
  set tied 0
  foreach {kind master_name count} $spare_mix {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare master $master_name is not in the database"
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend cells ${kind}_$index $master_name
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}
            && [$mterm getName] ni {CLK RESET_B}} {
          incr tied
        }
      }
    }
  }
  set lows [expr {($tied + $spare_tie_fanout - 1) / $spare_tie_fanout}]
  for {set index 0} {$index < $lows} {incr index} {
    lappend cells tielo_$index [lindex $tie_low 0]
  }
  lappend cells tiehi [lindex $tie_high 0]
  return $cells
}
