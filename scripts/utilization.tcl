# ============================================================================
# utilization.tcl : cell area over the core free of macros and halos
# ============================================================================

source flow/open.tcl

set odb_file   [setting CHECK_ODB $build_dir/8_final.odb]
set case_file  [setting CHECK_CASE ""]
set report_dir [setting CHECK_DIR build/checks]

# The target fixes the outline (specification 8.2). Both the outline and
# the utilization on it are judged.
set target_pct    $target_util_pct
set tolerance_pct 1.0
set outline_die   {2762.1 2160.0}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set passed 0
set failed 0

proc say {text} {
  global report
  puts $text
  puts $report $text
}

proc check {item ok text} {
  global passed failed
  say [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
  if {$ok} { incr passed } else { incr failed }
}

proc finish {} {
  global passed failed report
  say "utilization: $passed passed, $failed failed"
  close $report
  exit [expr {$failed ? 1 : 0}]
}

file mkdir $report_dir
set report [open $report_dir/utilization.txt w]
say "utilization on $odb_file"

foreach file [list $odb_file $case_file] {
  if {$file ne "" && ![file exists $file]} {
    check inputs 0 "$file is missing"
    finish
  }
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_db $odb_file

if {$case_file ne ""} {
  say "case: $case_file"
  if {[catch {source $case_file} message]} {
    check inputs 0 "case $case_file failed: $message"
    finish
  }
}

set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set core_x0 [dbu [$core xMin]]
set core_y0 [dbu [$core yMin]]
set core_x1 [dbu [$core xMax]]
set core_y1 [dbu [$core yMax]]
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set die_margin  [expr {[dbu [$die dx]] - $core_width}]

proc box_um {box} {
  return [list [dbu [$box xMin]] [dbu [$box yMin]] [dbu [$box xMax]] [dbu [$box yMax]]]
}

proc clip {box} {
  global core_x0 core_y0 core_x1 core_y1
  lassign $box x0 y0 x1 y1
  return [list [expr {max($x0, $core_x0)}] [expr {max($y0, $core_y0)}] \
    [expr {min($x1, $core_x1)}] [expr {min($y1, $core_y1)}]]
}

proc covers {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  return [expr {$ox0 <= $ix0 + 0.001 && $oy0 <= $iy0 + 0.001 && $ox1 >= $ix1 - 0.001 && $oy1 >= $iy1 - 0.001}]
}

# Area of a union of boxes, over the grid of their own edges
proc union_area {boxes} {
  set xs [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
  set ys [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
  set area 0.0
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
      foreach box $boxes {
        if {[covers $box [list $x0 $y0 $x1 $y1]]} {
          set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
          break
        }
      }
    }
  }
  return $area
}

# ----------------------------------------------------------------------------
# Standard cells
# ----------------------------------------------------------------------------

# Fill and decap cells are CORE SPACER in the kit's LEF, and are left out by
# name as well. Antenna diodes and tie cells count as cells. The spare groups
# are counted apart, since the target is on the design's own cells.
set cell_area   0.0
set cell_count  0
set spare_area  0.0
set spare_count 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master getType] eq "BLOCK"} {
    lappend macros $inst
  }
  if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP}
      || [string match sg13g2_decap_* $master_name] || [string match sg13g2_fill* $master_name]} {
    continue
  }
  set area [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_count
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# ----------------------------------------------------------------------------
# Macros and halos
# ----------------------------------------------------------------------------

# The blocked area is the union of the macros and the hard blockages, so a
# missing halo shows as a failed check and not as a smaller figure.
set blocked {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend blocked [clip [box_um [$blockage getBBox]]]
  }
}
set hard_count [llength $blocked]

# The narrow halo is on the pin side: south in R0, north in MX, east in R90
# and west in R270
set unblocked {}
set macro_reach $core_x0
foreach inst $macros {
  set box [box_um [$inst getBBox]]
  lappend blocked [clip $box]
  lassign $box x0 y0 x1 y1
  set pin_side [dict get {R0 south MX north R90 east R270 west} [$inst getOrient]]
  foreach side {west south east north} {
    set width($side) [expr {$side eq $pin_side ? $halo_pin_side : $halo_other}]
  }
  set halo [clip [list [expr {$x0 - $width(west)}] [expr {$y0 - $width(south)}] \
    [expr {$x1 + $width(east)}] [expr {$y1 + $width(north)}]]]
  set covered 0
  foreach blockage [lrange $blocked 0 $hard_count-1] {
    if {[covers $blockage $halo]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend unblocked [plain_name $inst]
  }
  set macro_reach [expr {max($macro_reach, $x1 + $halo_other)}]
}

check macros [expr {[llength $macros] == 10}] "[llength $macros] macros, $hard_count hard blockages"
check halo_blockages [expr {[llength $unblocked] == 0}] \
  [expr {[llength $unblocked] ? "no blockage covers the halo of $unblocked" : "every macro halo is blocked"}]

# ----------------------------------------------------------------------------
# Utilization and width
# ----------------------------------------------------------------------------

set core_area    [expr {$core_width * $core_height}]
set blocked_area [union_area $blocked]
set free_area    [expr {$core_area - $blocked_area}]
set utilization  [expr {100.0 * $cell_area / $free_area}]
set spare_util   [expr {100.0 * $spare_area / $free_area}]

# The blocked area stays as it is when the core widens to the east
set target_width [expr {($cell_area * 100.0 / $target_pct + $blocked_area) / $core_height}]
set macro_width  [expr {$macro_reach - $core_x0 + $east_strip_min}]
set macro_util   [expr {100.0 * $cell_area / ($macro_width * $core_height - $blocked_area)}]

say ""
say [format "  %-34s %12d" "standard cells" $cell_count]
say [format "  %-34s %12.0f um2" "cell area" $cell_area]
say [format "  %-34s %12.0f um2 (%.1f x %.1f um)" "core area" $core_area $core_width $core_height]
say [format "  %-34s %12.0f um2" "macros and halos" $blocked_area]
say [format "  %-34s %12.0f um2" "free area" $free_area]
say [format "  %-34s %12.1f %%" "utilization" $utilization]
say [format "  %-34s %12d (not judged)" "spare cells" $spare_count]
say [format "  %-34s %12.0f um2 (%.1f%% of the free area)" "spare area" $spare_area $spare_util]
say [format "  %-34s %12.1f %% (%d cells, %.0f um2)" "utilization with spares" \
  [expr {$utilization + $spare_util}] [expr {$cell_count + $spare_count}] [expr {$cell_area + $spare_area}]]
say [format "  %-34s %12.1f um (die %.1f um)" "core width for $target_pct%" $target_width [expr {$target_width + $die_margin}]]
say [format "  %-34s %12.1f um (die %.1f um, %.1f%%)" "narrowest core for the macros as placed" $macro_width [expr {$macro_width + $die_margin}] $macro_util]
say ""

set die [box_um [$block getDieArea]]
set die_width  [expr {[lindex $die 2] - [lindex $die 0]}]
set die_height [expr {[lindex $die 3] - [lindex $die 1]}]
check outline [expr {abs($die_width - [lindex $outline_die 0]) < 0.01 && abs($die_height - [lindex $outline_die 1]) < 0.01}] \
  [format "die %.1f x %.1f um, outline %.1f x %.1f um" $die_width $die_height {*}$outline_die]
check utilization [expr {abs($utilization - $target_pct) <= $tolerance_pct}] \
  [format "%.1f%% of the free area (%.0f%% within %.0f point)" $utilization $target_pct $tolerance_pct]
finish
