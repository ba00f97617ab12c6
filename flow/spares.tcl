# ============================================================================
# spares.tcl : spare gate and register groups
# ============================================================================

source flow/spare_plan.tcl

set db [ord::get_db]
set row_y0 [dbu [$core yMin]]

# ----------------------------------------------------------------------------
# Clock of the spare registers
# ----------------------------------------------------------------------------

# The spare registers run on CORE_CLK from the pad net, so the tree stage
# gives them leaves like any ungated register. Their reset is tied off, and
# an ECO joins it to the reset net of the logic it fixes.
set spare_clock_net [[[pad_for core_clk] findITerm p2c] getNet]

# ----------------------------------------------------------------------------
# Group layout
# ----------------------------------------------------------------------------

# Cells of a group, widest first, dealt into three rows
set group_cells {}
foreach {kind master_name} [spare_group_cells] {
  lappend group_cells [list $kind $master_name [dbu [[$db findMaster $master_name] getWidth]]]
}
set group_cells [lsort -real -decreasing -index 2 $group_cells]
set row_cells [lrepeat $spare_group_rows {}]
set row_widths [lrepeat $spare_group_rows 0.0]
foreach cell $group_cells {
  set shortest 0
  for {set row 1} {$row < $spare_group_rows} {incr row} {
    if {[lindex $row_widths $row] < [lindex $row_widths $shortest]} {
      set shortest $row
    }
  }
  lset row_cells $shortest [concat [lindex $row_cells $shortest] [list $cell]]
  lset row_widths $shortest [expr {[lindex $row_widths $shortest] + [lindex $cell 2]}]
}
set group_width [expr {ceil([tcl::mathfunc::max {*}$row_widths] / $site_width) * $site_width}]
set group_height [expr {$spare_group_rows * $row_height}]

# ----------------------------------------------------------------------------
# Room next to the cells placed so far
# ----------------------------------------------------------------------------

set taken [spare_obstacles $block]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED PLACED} && [[$inst getMaster] getType] eq "CORE"} {
    set box [$inst getBBox]
    lappend taken [list [dbu [$box xMin]] [dbu [$box yMin]] [dbu [$box xMax]] [dbu [$box yMax]]]
  }
}

proc room_free {x0 y0 x1 y1} {
  global taken core
  if {$x0 < [dbu [$core xMin]] || $y0 < [dbu [$core yMin]] || $x1 > [dbu [$core xMax]] || $y1 > [dbu [$core yMax]]} {
    return 0
  }
  foreach box $taken {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 0
    }
  }
  return 1
}

# Nearest free room to a site, searched outwards by rows and sites
set offsets {}
for {set dy -12} {$dy <= 12} {incr dy} {
  for {set dx -120} {$dx <= 120} {incr dx} {
    lappend offsets [list [expr {abs($dx * $site_width) + abs($dy * $row_height)}] $dx $dy]
  }
}
set offsets [lsort -real -index 0 $offsets]

proc group_origin {x y} {
  global group_width group_height row_height site_width row_y0 core offsets
  set x_min [dbu [$core xMin]]
  set base_row [expr {int(round(($y - $group_height / 2 - $row_y0) / $row_height))}]
  set base_x [expr {$x_min + round(($x - $group_width / 2 - $x_min) / $site_width) * $site_width}]
  foreach offset $offsets {
    lassign $offset cost dx dy
    set ox [expr {$base_x + $dx * $site_width}]
    set oy [expr {$row_y0 + ($base_row + $dy) * $row_height}]
    if {[room_free $ox $oy [expr {$ox + $group_width}] [expr {$oy + $group_height}]]} {
      return [list $ox $oy]
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Every input but a register's clock and reset is tied low through one of the
# group's tie-low cells, at most eight inputs each, the registers' resets
# high, and every output is left open. The tie nets and the gates are
# dont_touch from here on, the registers from the clock tree stage on, once
# the builder has moved their clock pins.
set spare_groups 0
set spare_count 0
file mkdir $build_dir/reports
set spare_report [open $build_dir/reports/5_spares.txt w]
puts $spare_report [format "%-6s %10s %10s %10s %10s %6s" Group "Site x" "Site y" "Origin x" "Origin y" Cells]
foreach site [spare_plan $block] {
  lassign $site group site_x site_y
  set origin [group_origin $site_x $site_y]
  if {$origin eq ""} {
    error "spares: no room for group $group near ($site_x, $site_y)"
  }
  lassign $origin ox oy
  lappend taken [list $ox $oy [expr {$ox + $group_width}] [expr {$oy + $group_height}]]

  set high_net [odb::dbNet_create $block spare_${group}_high]
  set low_nets {}
  set low_loads {}
  foreach cell $group_cells {
    if {[string match tielo_* [lindex $cell 0]]} {
      lappend low_nets [odb::dbNet_create $block spare_${group}_low_[string range [lindex $cell 0] 6 end]]
      lappend low_loads 0
    }
  }
  set low_index 0
  for {set row 0} {$row < $spare_group_rows} {incr row} {
    set x $ox
    set y [expr {$oy + $row * $row_height}]
    foreach cell [lindex $row_cells $row] {
      lassign $cell kind master_name width
      set inst [odb::dbInst_create $block [$db findMaster $master_name] spare_${group}_$kind]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        } elseif {[string match tielo_* $kind]} {
          if {[$iterm isOutputSignal]} {
            $iterm connect [$block findNet spare_${group}_low_[string range $kind 6 end]]
          }
        } elseif {$kind eq "tiehi"} {
          if {[$iterm isOutputSignal]} {
            $iterm connect $high_net
          }
        } elseif {$pin eq "CLK"} {
          $iterm connect $spare_clock_net
        } elseif {$pin eq "RESET_B"} {
          $iterm connect $high_net
        } elseif {[$iterm isInputSignal]} {
          while {[lindex $low_loads $low_index] >= $spare_tie_fanout} {
            incr low_index
          }
          $iterm connect [lindex $low_nets $low_index]
          lset low_loads $low_index [expr {[lindex $low_loads $low_index] + 1}]
        }
      }
      $inst setOrient [flip_for_row $y]
      $inst setLocation [um $x] [um $y]
      $inst setPlacementStatus FIRM
      if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
      }
      set x [expr {$x + $width}]
      incr spare_count
    }
  }
  foreach net [concat $low_nets [list $high_net]] {
    $net setDoNotTouch 1
  }
  puts $spare_report [format "%-6s %10.2f %10.2f %10.2f %10.2f %6d" $group $site_x $site_y $ox $oy [llength $group_cells]]
  incr spare_groups
}
close $spare_report
puts [format "Spare groups: %d of %d cells, %d cells, %.1f x %.1f um each" \
  $spare_groups [llength $group_cells] $spare_count $group_width $group_height]
