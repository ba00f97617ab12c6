# ============================================================================
# decaps.tcl : decoupling cells at the clock leaves and dense logic
# ============================================================================

# Free sites are filled with decap cells where they lie within reach of a
# cell that drives register clock pins, or inside a bin whose cell density
# is in the top quarter of the core. The remaining gaps get plain filler
# afterwards. Decaps are FIRM, so that later legalisation works around them.

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_y0 [$core yMin]
set row_dbu [um $row_height]

# ----------------------------------------------------------------------------
# Clock leaf drivers and dense bins
# ----------------------------------------------------------------------------

set leaf_points {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set master [[$load getInst] getMaster]
      if {[$load isInputSignal] && [$master isSequential] && [[$load getMTerm] getName] eq "CLK"} {
        set box [$inst getBBox]
        lappend leaf_points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        break
      }
    }
  }
}

# Leaf drivers by bin, so that a gap looks at its own and the eight next bins
set bin_dbu [um $decap_bin]
foreach point $leaf_points {
  lassign $point x y
  lappend leaf_bins([expr {$x / $bin_dbu}],[expr {$y / $bin_dbu}]) $point
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set key "[expr {(([$box xMin] + [$box xMax]) / 2) / $bin_dbu}],[expr {(([$box yMin] + [$box yMax]) / 2) / $bin_dbu}]"
  if {![info exists bin_area($key)]} {
    set bin_area($key) 0.0
  }
  set bin_area($key) [expr {$bin_area($key) + double([$master getWidth]) * [$master getHeight]}]
}
set areas [lsort -real [lmap key [array names bin_area] {set bin_area($key)}]]
set dense_area [lindex $areas [expr {int($decap_dense_quantile * ([llength $areas] - 1))}]]

proc near_leaf {x y} {
  global leaf_bins bin_dbu decap_reach
  set reach [um $decap_reach]
  set bx [expr {$x / $bin_dbu}]
  set by [expr {$y / $bin_dbu}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
      if {![info exists leaf_bins($key)]} {
        continue
      }
      foreach point $leaf_bins($key) {
        lassign $point lx ly
        if {abs($lx - $x) + abs($ly - $y) <= $reach} {
          return 1
        }
      }
    }
  }
  return 0
}

proc in_dense_bin {x y} {
  global bin_area bin_dbu dense_area
  set key "[expr {$x / $bin_dbu}],[expr {$y / $bin_dbu}]"
  return [expr {[info exists bin_area($key)] && $bin_area($key) >= $dense_area}]
}

# ----------------------------------------------------------------------------
# Gaps in the rows
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} {
    continue
  }
  set box [$inst getBBox]
  lappend row_cells([expr {([$box yMin] - $core_y0) / $row_dbu}]) [list [$box xMin] [$box xMax]]
}

# Hard blockages (the macro keep-outs) hold no cells, decaps included
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  set first [expr {max(0, ([$box yMin] - $core_y0) / $row_dbu)}]
  set last [expr {([$box yMax] - $core_y0 - 1) / $row_dbu}]
  for {set index $first} {$index <= $last} {incr index} {
    lappend row_cells($index) [list [$box xMin] [$box xMax]]
  }
}

set masters [lmap name $decap_cells {[ord::get_db] findMaster $name}]
set site_dbu [[lindex [$block getRows] 0] getSpacing]
set placed [dict create]
set number 0
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  set row_end [expr {$row_x + [$row getSiteCount] * $site_dbu}]
  set index [expr {($row_y - $core_y0) / $row_dbu}]
  set cells [expr {[info exists row_cells($index)] ? [lsort -integer -index 0 $row_cells($index)] : {}}]
  set cursor $row_x
  lappend cells [list $row_end $row_end]
  foreach cell $cells {
    lassign $cell x0 x1
    set gap_end [expr {min($x0, $row_end)}]
    while {$cursor < $gap_end} {
      set center_y [expr {$row_y + $row_dbu / 2}]
      set fitted ""
      foreach master $masters {
        set width [$master getWidth]
        if {$cursor + $width <= $gap_end} {
          set fitted $master
          break
        }
      }
      if {$fitted eq ""} {
        break
      }
      set center_x [expr {$cursor + [$fitted getWidth] / 2}]
      if {[near_leaf $center_x $center_y] || [in_dense_bin $center_x $center_y]} {
        set inst [odb::dbInst_create $block $fitted decap_$number]
        $inst setOrient [$row getOrient]
        $inst setLocation $cursor $row_y
        $inst setPlacementStatus FIRM
        dict incr placed [$fitted getName]
        incr number
        set cursor [expr {$cursor + [$fitted getWidth]}]
      } else {
        set cursor [expr {$cursor + [$fitted getWidth]}]
      }
    }
    set cursor [expr {max($cursor, $x1)}]
    set cursor [expr {$row_x + (($cursor - $row_x + $site_dbu - 1) / $site_dbu) * $site_dbu}]
  }
}
puts [format "Decap cells: %d clock leaf drivers, dense bins from %.1f um2 of cells, placed %s" \
  [llength $leaf_points] [expr {$dense_area / 1e6}] $placed]
