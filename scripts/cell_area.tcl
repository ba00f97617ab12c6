# ============================================================================
# cell_area.tcl : standard-cell area by kind of cell
# ============================================================================

# Read-only on CHECK_ODB, report in CHECK_DIR/cell_area.txt. Standard cells
# are the cells that utilization.tcl counts: pads, bond pads, macros, fill and
# decap cells (CORE SPACER) and tap cells are left out, tie cells and antenna
# diodes are counted. Each cell goes to the first kind that takes it. The
# spare groups are listed as a kind of their own and left out of the total
# that utilization.tcl judges.
#
#   spare cells      spare_* (flow/spares.tcl)
#   registers        flip-flops and latches, by master
#   clock gates      sg13g2_lgcp and sg13g2_slgcp
#   tie cells        sg13g2_tiehi and sg13g2_tielo
#   antenna diodes   LEF class CORE ANTENNACELL
#   clock tree       buffers, inverters and delay cells whose input is on a
#                    clock net (below)
#   hold and ECO     hold*, eco_hold_* (6_hold.tcl, 7_eco.tcl)
#   repair           place*, fanout*, wire*, load_slew*, max_cap*,
#                    max_length*, split*, rebuffer*, clone* (the resizer's
#                    names) and eco_drive_* (7_eco.tcl)
#   other buffers    every other buffer, inverter and delay cell
#   logic            the rest
#
# Clock nets are found from the netlist alone: from every clock pin of a
# register, latch, clock gate or SRAM back through buffers, inverters, delay
# cells and the data inputs of 2:1 muxes. Only the hold, ECO and repair kinds
# go by instance name.
#
# With CHECK_ODB on a missing file it printed "FAIL inputs ... is missing" and exited 1.

source flow/open.tcl

set odb_file   [setting CHECK_ODB $build_dir/8_final.odb]
set case_file  [setting CHECK_CASE ""]
set report_dir [setting CHECK_DIR build/checks]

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
  say "cell_area: $passed passed, $failed failed"
  close $report
  exit [expr {$failed ? 1 : 0}]
}

file mkdir $report_dir
set report [open $report_dir/cell_area.txt w]
say "cell_area on $odb_file"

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
check inputs 1 "database read"

if {$case_file ne ""} {
  say "case: $case_file"
  source $case_file
}

set block [ord::get_db_block]

proc area_of {master} {
  return [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
}

# ----------------------------------------------------------------------------
# Masters against the kit's LEF
# ----------------------------------------------------------------------------

# The database carries its own copy of the masters, so a database of an older
# kit reads without error. Name and size are compared with the kit's LEF.
set kit_size [dict create]
set current ""
set channel [open [lindex $cell_lefs 0]]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
    set current $macro
  } elseif {$current ne "" && [regexp {^\s+SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height]} {
    dict set kit_size $current [list $width $height]
  }
}
close $channel

set foreign {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![string match sg13g2_* $name] || [$master isPad] || [$master getType] eq "PAD_SPACER"} {
      continue
    }
    if {![dict exists $kit_size $name]} {
      lappend foreign "$name (not in the kit)"
      continue
    }
    lassign [dict get $kit_size $name] width height
    if {abs([dbu [$master getWidth]] - $width) > 0.001 || abs([dbu [$master getHeight]] - $height) > 0.001} {
      lappend foreign "$name (size differs)"
    }
  }
}
check masters [expr {[llength $foreign] == 0}] \
  [expr {[llength $foreign] ? "masters unlike the kit's LEF: [join $foreign {, }]" : "every standard-cell master matches the kit's LEF"}]

# ----------------------------------------------------------------------------
# Total as utilization.tcl counts it
# ----------------------------------------------------------------------------

set util_count 0
set util_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match spare_* [$inst getName]]} {
    continue
  }
  incr util_count
  set util_area [expr {$util_area + [area_of $master]}]
}

# ----------------------------------------------------------------------------
# Clock nets
# ----------------------------------------------------------------------------

proc kind_of_master {name} {
  foreach {kind pattern} {
    register  {^sg13g2_s?df}
    register  {^sg13g2_dl[hl]}
    gate      {^sg13g2_s?lgcp}
    tie       {^sg13g2_tie(hi|lo)$}
    buffer    {^sg13g2_(buf|inv|dlygate)}
    mux       {^sg13g2_mux2}
    fill      {^sg13g2_(fill|decap)}
  } {
    if {[regexp $pattern $name]} {
      return $kind
    }
  }
  return other
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return ""
  }
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "" : $net}]
}

set pending {}
set sinks 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [kind_of_master [$master getName]]
  if {[$master getType] eq "BLOCK"} {
    set pins {A_CLK B_CLK}
  } elseif {$kind eq "register"} {
    set pins {CLK GATE GATE_N}
  } elseif {$kind eq "gate"} {
    set pins {CLK}
  } else {
    continue
  }
  foreach pin $pins {
    set net [input_net $inst $pin]
    if {$net ne ""} {
      lappend pending $net
      incr sinks
    }
  }
}

# Drivers where the walk stops
set clock_nets [dict create]
set roots [dict create]
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $clock_nets [$net getId]]} {
    continue
  }
  dict set clock_nets [$net getId] 1
  set driver [driver_of $net]
  if {$driver eq ""} {
    dict incr roots "port or undriven"
    continue
  }
  set inst [$driver getInst]
  set master_name [[$inst getMaster] getName]
  switch [kind_of_master $master_name] {
    buffer {
      set upstream [list [input_net $inst A]]
    }
    mux {
      set upstream [list [input_net $inst A0] [input_net $inst A1]]
      dict incr roots "$master_name (walked through)"
    }
    gate {
      set upstream {}
    }
    default {
      set upstream {}
      dict incr roots $master_name
    }
  }
  foreach next $upstream {
    if {$next ne ""} {
      lappend pending $next
    }
  }
}

# The first cell upstream that is no buffer, inverter or delay cell
set sources [dict create]
proc source_of {net} {
  global sources
  set id [$net getId]
  if {![dict exists $sources $id]} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      set source port
    } else {
      set inst [$driver getInst]
      set master_name [[$inst getMaster] getName]
      set upstream [input_net $inst A]
      if {[kind_of_master $master_name] eq "buffer" && $upstream ne ""} {
        set source [source_of $upstream]
      } else {
        set source $master_name
      }
    }
    dict set sources $id $source
  }
  return [dict get $sources $id]
}

proc add_to {name value} {
  upvar $name total
  if {![info exists total]} {
    set total 0.0
  }
  set total [expr {$total + $value}]
}

# ----------------------------------------------------------------------------
# Kinds
# ----------------------------------------------------------------------------

set kinds {
  registers       "registers"
  clock_gates     "clock gates"
  clock_tree      "clock tree buffers and inverters"
  hold            "hold and ECO delay cells"
  repair          "repair buffers"
  other_buffers   "other buffers and inverters"
  tie             "tie cells"
  antenna         "antenna diodes"
  logic           "logic"
  spares          "spare cells"
}
set hold_pattern   {^(hold|eco_hold_)[0-9]+$}
set repair_pattern {^(place|fanout|wire|load_slew|max_cap|max_length|split|rebuffer|clone|eco_drive_)[0-9]+$}
set clock_pattern  {^(clkbuf_|clkload|clock_|oclk_spine_)|^_[0-9]+_.*_drive$}

foreach {kind label} $kinds {
  set count($kind) 0
  set area($kind) 0.0
}
set tree_sources [dict create]
set by_master [dict create]
set excluded [dict create]
set named_off_tree [dict create]
set tree_names [dict create]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set type [$master getType]
  set name [plain_name $inst]
  set master_kind [kind_of_master $master_name]
  if {[$master isPad] || $type in {PAD_SPACER COVER BLOCK CORE_WELLTAP} || $master_kind eq "fill"} {
    dict incr excluded [expr {$master_kind eq "fill" ? "fill and decap" : $type}]
    continue
  }
  if {[string match spare_* $name]} {
    set kind spares
  } elseif {$master_kind eq "register"} {
    set kind registers
  } elseif {$master_kind eq "gate"} {
    set kind clock_gates
  } elseif {$master_kind eq "tie"} {
    set kind tie
  } elseif {$type eq "CORE_ANTENNACELL"} {
    set kind antenna
  } elseif {$master_kind eq "buffer"} {
    set input [input_net $inst A]
    if {$input ne "" && [dict exists $clock_nets [$input getId]]} {
      set kind clock_tree
      if {[regexp {^(clkbuf_|clkload|clock_[a-z]+|oclk_spine_)} $name -> group]} {
      } elseif {[regexp {^_[0-9]+_.*_drive$} $name]} {
        set group "gate *_drive"
      } else {
        set group "other names"
      }
      dict lappend tree_names $group $name
      add_to tree_area($group) [area_of $master]
      set source [source_of $input]
      dict incr tree_sources $source
      add_to source_area($source) [area_of $master]
    } elseif {[regexp $hold_pattern $name]} {
      set kind hold
    } elseif {[regexp $repair_pattern $name]} {
      set kind repair
    } else {
      set kind other_buffers
    }
    if {$kind ne "clock_tree" && [regexp $clock_pattern $name]} {
      dict lappend named_off_tree $kind $name
    }
  } else {
    set kind logic
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + [area_of $master]}]
  dict update by_master $kind masters {
    dict incr masters $master_name
  }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

say ""
say [format "  %-40s %8s %12s" "kind" "cells" "area um2"]
set sum_count 0
set sum_area 0.0
foreach {kind label} $kinds {
  say [format "  %-40s %8d %12.1f" $label $count($kind) $area($kind)]
  if {[dict exists $by_master $kind] && $kind ne "logic"} {
    set rows [lmap {master_name number} [dict get $by_master $kind] {
      list $master_name $number [expr {$number * [area_of [[ord::get_db] findMaster $master_name]]}]
    }]
    foreach row [lsort -real -decreasing -index 2 $rows] {
      say [format "    %-38s %8d %12.1f" {*}$row]
    }
  }
  if {$kind ne "spares"} {
    incr sum_count $count($kind)
    set sum_area [expr {$sum_area + $area($kind)}]
  }
}
say [format "  %-40s %8d %12.1f" "sum of kinds but the spares" $sum_count $sum_area]
say [format "  %-40s %8d %12.1f" "standard cells as utilization.tcl counts" $util_count $util_area]
say ""
say "clock nets: [dict size $clock_nets] from $sinks clock pins"
dict for {root number} $roots {
  say [format "  walk stopped or passed at %-34s %6d" $root $number]
}
dict for {group names} $tree_names {
  set examples [expr {$group eq "other names" ? " ([lrange $names 0 4])" : ""}]
  say [format "  clock tree cells named %-26s %6d %12.1f%s" $group [llength $names] $tree_area($group) $examples]
}
dict for {source number} $tree_sources {
  say [format "  clock tree cells fed by %-25s %6d %12.1f" $source $number $source_area($source)]
}
dict for {kind names} $named_off_tree {
  say "  clock names off the clock nets, counted as $kind: [llength $names] ([lrange $names 0 4])"
}
say "left out: [join [lmap {what number} $excluded {format "%s %d" $what $number}] {, }]"
say ""

check categories [expr {$sum_count == $util_count && abs($sum_area - $util_area) < 0.01}] \
  [format "sum of kinds but the spares %d cells, %.1f um2, utilization.tcl %d cells, %.1f um2" $sum_count $sum_area $util_count $util_area]
finish
