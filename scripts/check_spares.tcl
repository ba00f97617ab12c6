# ============================================================================
# check_spares.tcl : spare groups against their plan, ties and reach
# ============================================================================

source flow/open.tcl
source flow/spare_plan.tcl

set odb_file   [setting CHECK_ODB $build_dir/8_final.odb]
set case_file  [setting CHECK_CASE ""]
set report_dir [setting CHECK_DIR build/checks]

# Spares that an ECO has put to use are named in spare_used, which
# CHECK_ECO's change file sets. They are judged as used cells instead: off
# dont_touch, off their tie nets, and driving a net.
set eco_change [setting CHECK_ECO ""]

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
  say "check_spares: $passed passed, $failed failed"
  close $report
  exit [expr {$failed ? 1 : 0}]
}

# The first few names of a list, and how many more there are
proc some {names} {
  set shown [join [lrange $names 0 4] ", "]
  if {[llength $names] > 5} {
    append shown " and [expr {[llength $names] - 5}] more"
  }
  return $shown
}

file mkdir $report_dir
set report [open $report_dir/spares.txt w]
say "check_spares on $odb_file"

foreach file [list $odb_file $case_file] {
  if {$file ne "" && ![file exists $file]} {
    check inputs 0 "$file is missing"
    finish
  }
}

if {[catch {read_db $odb_file} message] || [ord::get_db_block] eq "NULL"} {
  check inputs 0 "$odb_file cannot be read: $message"
  finish
}

if {$eco_change ne ""} {
  say "change: $eco_change"
  if {[catch {source $eco_change} message]} {
    check inputs 0 "change $eco_change cannot be read: $message"
    finish
  }
}

if {$case_file ne ""} {
  say "case: $case_file"
  if {[catch {source $case_file} message]} {
    check inputs 0 "case $case_file failed: $message"
    finish
  }
}

set db    [ord::get_db]
set block [ord::get_db_block]

proc area_of {master} {
  return [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
}

# ----------------------------------------------------------------------------
# Cells of a group
# ----------------------------------------------------------------------------

if {[catch {spare_group_cells} wanted]} {
  check inputs 0 $wanted
  finish
}

# Room of a group, dealt into rows widest first as the placement stage does
set widths {}
foreach {kind master_name} $wanted {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    check inputs 0 "spare master $master_name is not in the database"
    finish
  }
  lappend widths [dbu [$master getWidth]]
}
set row_widths [lrepeat $spare_group_rows 0.0]
foreach width [lsort -real -decreasing $widths] {
  set shortest 0
  for {set row 1} {$row < $spare_group_rows} {incr row} {
    if {[lindex $row_widths $row] < [lindex $row_widths $shortest]} {
      set shortest $row
    }
  }
  lset row_widths $shortest [expr {[lindex $row_widths $shortest] + $width}]
}
set group_width  [expr {ceil([tcl::mathfunc::max {*}$row_widths] / $site_width) * $site_width}]
set group_height [expr {$spare_group_rows * $row_height}]

# ----------------------------------------------------------------------------
# Planned and found groups
# ----------------------------------------------------------------------------

if {[catch {spare_plan $block} plan]} {
  check inputs 0 "the spare plan cannot be made: $plan"
  finish
}
check inputs 1 "database read, [llength $plan] groups planned"

set planned [dict create]
foreach site $plan {
  lassign $site group site_x site_y
  dict set planned $group [list $site_x $site_y]
}

set found [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(g[0-9]+)_(.+)$} [$inst getName] -> group kind]} {
    dict set found $group $kind $inst
  }
}

set missing_groups [lmap group [dict keys $planned] {
  expr {[dict exists $found $group] ? [continue] : $group}
}]
set extra_groups [lmap group [dict keys $found] {
  expr {[dict exists $planned $group] ? [continue] : $group}
}]
set problems {}
if {[llength $missing_groups]} {
  lappend problems "missing ([llength $missing_groups]): [some $missing_groups]"
}
if {[llength $extra_groups]} {
  lappend problems "not in the plan ([llength $extra_groups]): [some $extra_groups]"
}
check groups [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join $problems "; "] : "[dict size $planned] planned groups present"}]

# ----------------------------------------------------------------------------
# Cells and masters
# ----------------------------------------------------------------------------

set missing_cells {}
set resized       {}
set strangers     {}
set spare_count   0
set spare_area    0.0
dict for {group kinds} $found {
  foreach {kind master_name} $wanted {
    if {![dict exists $kinds $kind]} {
      lappend missing_cells spare_${group}_$kind
      continue
    }
    set master [[dict get $kinds $kind] getMaster]
    if {[$master getName] ne $master_name} {
      lappend resized "spare_${group}_$kind [$master getName] (want $master_name)"
    }
  }
  dict for {kind inst} $kinds {
    if {$kind ni [dict keys $wanted]} {
      lappend strangers [$inst getName]
    }
    incr spare_count
    set spare_area [expr {$spare_area + [area_of [$inst getMaster]]}]
  }
}

set problems {}
if {[llength $missing_cells]} {
  lappend problems "missing ([llength $missing_cells]): [some $missing_cells]"
}
if {[llength $strangers]} {
  lappend problems "not in spare_mix ([llength $strangers]): [some $strangers]"
}
check cells [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join $problems "; "] : "[dict size $wanted] cells in each of [dict size $found] groups"}]
check masters [expr {[llength $resized] == 0}] \
  [expr {[llength $resized] ? "resized ([llength $resized]): [some $resized]" : "every cell on its spare_mix master"}]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# A group's cluster is the box of one group's room that holds the most of its
# cells. Every row of a group starts at its west edge, so the box's corner
# is at a cell's west edge and on its lowest row.

# The placement stage looks for a group's room up to 120 sites and 12 rows
# from its site, and one more of each for rounding
set window_x [expr {121 * $site_width}]
set window_y [expr {13 * $row_height}]

set unplaced   {}
set moved      {}
set far_groups {}
set centres    [dict create]
dict for {group kinds} $found {
  set boxes {}
  dict for {kind inst} $kinds {
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} {
      lappend unplaced [$inst getName]
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list $kind [dbu [$box xMin]] [dbu [$box yMin]] [dbu [$box xMax]] [dbu [$box yMax]]]
  }
  if {[llength $boxes] == 0} {
    continue
  }

  set best {}
  foreach corner_x [lsort -real -unique [lmap box $boxes {lindex $box 1}]] {
    foreach corner_y [lsort -real -unique [lmap box $boxes {lindex $box 2}]] {
      set inside {}
      foreach box $boxes {
        lassign $box kind x0 y0 x1 y1
        if {$x0 >= $corner_x - 0.001 && $y0 >= $corner_y - 0.001
            && $x1 <= $corner_x + $group_width + 0.001 && $y1 <= $corner_y + $group_height + 0.001} {
          lappend inside $kind
        }
      }
      if {[llength $inside] > [llength [lindex $best 2]]} {
        set best [list $corner_x $corner_y $inside]
      }
    }
  }
  lassign $best corner_x corner_y inside
  foreach box $boxes {
    set kind [lindex $box 0]
    if {$kind ni $inside} {
      lappend moved [format "spare_%s_%s at (%.2f, %.2f)" $group $kind [lindex $box 1] [lindex $box 2]]
    }
  }
  set centre_x [expr {$corner_x + $group_width / 2}]
  set centre_y [expr {$corner_y + $group_height / 2}]
  dict set centres $group [list $centre_x $centre_y]
  if {[dict exists $planned $group]} {
    lassign [dict get $planned $group] site_x site_y
    if {abs($centre_x - $site_x) > $window_x || abs($centre_y - $site_y) > $window_y} {
      lappend far_groups [format "%s at (%.1f, %.1f), site (%.1f, %.1f)" $group $centre_x $centre_y $site_x $site_y]
    }
  }
}

set problems {}
if {[llength $unplaced]} {
  lappend problems "not placed ([llength $unplaced]): [some $unplaced]"
}
if {[llength $moved]} {
  lappend problems "outside their group's cluster ([llength $moved]): [some $moved]"
}
if {[llength $far_groups]} {
  lappend problems "groups away from their site ([llength $far_groups]): [some $far_groups]"
}
check placement [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join $problems "; "] : [format "every cell placed in its group's %.2f x %.2f um cluster" $group_width $group_height]}]

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

set clock_pad_net [[[pad_for core_clk] findITerm p2c] getNet]

proc drivers {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
}

# Back from a clock pin through buffers and inverters to the pad net
proc clock_source {net} {
  global clock_pad_net
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq $clock_pad_net} {
      return core_clk
    }
    set driver [drivers $net]
    if {[llength $driver] != 1} {
      return "[llength $driver] drivers on [$net getName]"
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} {
      return "[$inst getName] ([[$inst getMaster] getName]) drives [$net getName]"
    }
    set net [$input getNet]
  }
  return "no pad within 64 stages"
}

# A tie net is good when its group's tie cell is its only driver
proc tie_ok {net tie_inst} {
  if {$net eq "NULL" || $tie_inst eq ""} {
    return 0
  }
  set driver [drivers $net]
  return [expr {[llength $driver] == 1 && [[lindex $driver 0] getInst] eq $tie_inst && [llength [$net getBTerms]] == 0}]
}

set wrong {}
set used  0
dict for {group kinds} $found {
  set high_net [$block findNet spare_${group}_high]
  set tie_high_inst [expr {[dict exists $kinds tiehi] ? [dict get $kinds tiehi] : ""}]
  set high_ok [tie_ok $high_net $tie_high_inst]

  dict for {kind inst} $kinds {
    set name [$inst getName]
    if {$name in $spare_used} {
      incr used
      if {[$inst isDoNotTouch]} {
        lappend wrong "$name is in use but dont_touch"
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          lappend wrong "$name/$pin is in use but on no net"
        } elseif {[regexp "^spare_${group}_(low_\\d+|high)\$" [$net getName]]} {
          lappend wrong "$name/$pin is in use but still on [$net getName]"
        } elseif {[$iterm isOutputSignal] && [llength [$net getITerms]] < 2} {
          lappend wrong "$name/$pin is in use but drives nothing"
        }
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
      if {[regexp {^tielo_([0-9]+)$} $kind -> index]} {
        if {$net_name ne "spare_${group}_low_$index"} {
          lappend wrong "$name/$pin on $net_name, not spare_${group}_low_$index"
        }
      } elseif {$kind eq "tiehi"} {
        if {$net_name ne "spare_${group}_high"} {
          lappend wrong "$name/$pin on $net_name, not spare_${group}_high"
        }
      } elseif {[$iterm isOutputSignal]} {
        if {$net ne "NULL"} {
          lappend wrong "$name/$pin drives $net_name"
        }
      } elseif {$pin eq "CLK"} {
        set source [expr {$net eq "NULL" ? "no net" : [clock_source $net]}]
        if {$source ne "core_clk"} {
          lappend wrong "$name/CLK not on the core_clk tree: $source"
        }
      } elseif {$pin eq "RESET_B"} {
        if {$net eq "NULL" || $net ne $high_net || !$high_ok} {
          lappend wrong "$name/RESET_B on $net_name, not spare_${group}_high from spare_${group}_tiehi"
        }
      } else {
        set tie_inst ""
        if {[regexp "^spare_${group}_low_(\\d+)\$" $net_name -> index] && [dict exists $kinds tielo_$index]} {
          set tie_inst [dict get $kinds tielo_$index]
        }
        if {![tie_ok $net $tie_inst]} {
          lappend wrong "$name/$pin on $net_name, not a spare_${group}_low net from its tie-low cell"
        }
      }
    }
  }

  # Liberty's fanout limit holds on the tie nets too
  dict for {kind inst} $kinds {
    if {![regexp {^tie(lo|hi)} $kind]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      set loads [llength [lmap load [$net getITerms] {expr {[$load isInputSignal] ? 1 : [continue]}}]]
      if {$loads > $spare_tie_fanout} {
        lappend wrong "[$net getName] has $loads loads, more than $spare_tie_fanout"
      }
    }
  }
}

if {$used != [llength $spare_used]} {
  lappend wrong "spare_used names [llength $spare_used] cells, $used of them found in the groups"
}

check connections [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? "wrong pins ([llength $wrong]): [some $wrong]"
    : "inputs tied in their group, registers on the core_clk tree, outputs open, $used in use as spare_used names"}]

# ----------------------------------------------------------------------------
# Dont-touch
# ----------------------------------------------------------------------------

# The clock tree stage moves every register off the pad net, and spares are
# dont_touch from that stage on. Before it only the tie nets are judged.
set pad_clock_pins 0
foreach iterm [$clock_pad_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "CLK"} {
    incr pad_clock_pins
  }
}

set loose_nets {}
dict for {group kinds} $found {
  dict for {kind inst} $kinds {
    if {[regexp {^tielo_([0-9]+)$} $kind -> index]} {
      set net [$block findNet spare_${group}_low_$index]
    } elseif {$kind eq "tiehi"} {
      set net [$block findNet spare_${group}_high]
    } else {
      continue
    }
    if {$net ne "NULL" && ![$net isDoNotTouch]} {
      lappend loose_nets [$net getName]
    }
  }
}
# The registers are judged once the tree has taken their clock pins
set loose_cells {}
dict for {group kinds} $found {
  dict for {kind inst} $kinds {
    if {($pad_clock_pins && [[$inst getMaster] isSequential]) || [$inst getName] in $spare_used} {
      continue
    }
    if {![$inst isDoNotTouch]} {
      lappend loose_cells [$inst getName]
    }
  }
}

set problems {}
if {[llength $loose_nets]} {
  lappend problems "tie nets not dont_touch ([llength $loose_nets]): [some $loose_nets]"
}
if {[llength $loose_cells]} {
  lappend problems "cells not dont_touch ([llength $loose_cells]): [some $loose_cells]"
}
if {$pad_clock_pins} {
  set cell_text "gates and tie cells dont_touch, registers not judged, $pad_clock_pins clock pins still on the core_clk pad net (before the clock tree)"
} else {
  set cell_text "cells dont_touch"
}
check dont_touch [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join $problems "; "] : "tie nets dont_touch, $cell_text"}]

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------

# Logic is every CORE cell but spares, tie cells, fill, decap and diodes.
# Cells in the corridor (trunk, reset and repair buffers) and the east strip
# (the scripted output stage) have the longer reach.
set not_logic      [list [lindex $tie_low 0] [lindex $tie_high 0] $antenna_diode]
set group_points   [dict values $centres]
set blocked_boxes  [spare_far_zones $block]
foreach zone {logic blocked} {
  set zone_worst($zone)      0.0
  set zone_name($zone) ""
  set zone_over($zone)       0
  set zone_count($zone)      0
}
set zone_reach(logic)   $spare_reach
set zone_reach(blocked) $spare_reach_blocked
set unplaced_logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]] || $master_name in $not_logic
      || [string match sg13g2_fill* $master_name] || [string match sg13g2_decap_* $master_name]} {
    continue
  }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} {
    incr unplaced_logic
    continue
  }
  set box [$inst getBBox]
  set x [dbu [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [dbu [expr {([$box yMin] + [$box yMax]) / 2}]]
  set zone logic
  foreach blocked $blocked_boxes {
    lassign $blocked bx0 by0 bx1 by1
    if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
      set zone blocked
      break
    }
  }
  incr zone_count($zone)
  set nearest Inf
  foreach point $group_points {
    lassign $point gx gy
    set distance [expr {abs($x - $gx) + abs($y - $gy)}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $zone_reach($zone)} {
    incr zone_over($zone)
  }
  if {$nearest > $zone_worst($zone)} {
    set zone_worst($zone) $nearest
    set zone_name($zone) [format "%s at (%.1f, %.1f)" [plain_name $inst] $x $y]
  }
}

set unplaced_text [expr {$unplaced_logic ? ", $unplaced_logic unplaced not judged" : ""}]
if {[llength $group_points] == 0} {
  check reach 0 "no spare group placed for [expr {$zone_count(logic) + $zone_count(blocked)}] logic cells"
} else {
  check reach [expr {$zone_over(logic) == 0}] \
    [format "%d of %d logic cells over %.0f um from a group centre, worst %.1f um (%s)%s" \
      $zone_over(logic) $zone_count(logic) $zone_reach(logic) $zone_worst(logic) $zone_name(logic) $unplaced_text]
  check reach_blocked [expr {$zone_over(blocked) == 0}] \
    [format "%d of %d cells in the corridor and east strip over %.0f um, worst %.1f um (%s)" \
      $zone_over(blocked) $zone_count(blocked) $zone_reach(blocked) $zone_worst(blocked) $zone_name(blocked)]
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

say ""
say [format "  %-22s %12d of %d planned" "groups" [dict size $found] [dict size $planned]]
say [format "  %-22s %12d" "spare cells" $spare_count]
say [format "  %-22s %12.1f um2" "spare area" $spare_area]
say [format "  %-22s %12.1f um (at most %.0f um)" "worst distance" $zone_worst(logic) $zone_reach(logic)]
say [format "  %-22s %12.1f um (at most %.0f um)" "corridor, east strip" $zone_worst(blocked) $zone_reach(blocked)]
say ""
finish
