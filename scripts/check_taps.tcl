# ============================================================================
# check_taps.tcl : observe taps directly at the SRAM input pins
# ============================================================================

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
  say "check_taps: $passed passed, $failed failed"
  close $report
  exit [expr {$failed ? 1 : 0}]
}

proc some {names} {
  set shown [join [lrange $names 0 4] ", "]
  if {[llength $names] > 5} {
    append shown " and [expr {[llength $names] - 5}] more"
  }
  return $shown
}

file mkdir $report_dir
set report [open $report_dir/taps.txt w]
say "check_taps on $odb_file"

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

if {$case_file ne ""} {
  say "case: $case_file"
  if {[catch {source $case_file} message]} {
    check inputs 0 "case $case_file failed: $message"
    finish
  }
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc inputs_of {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend found $iterm
    }
  }
  return $found
}

proc tree_leaves {register} {
  set leaves {}
  set front [list [$register findITerm D]]
  while {[llength $front]} {
    set next {}
    foreach input $front {
      set net [$input getNet]
      if {$net eq "NULL"} {
        continue
      }
      set driver [driver_iterm $net]
      set loads 0
      foreach iterm [$net getITerms] {
        incr loads [$iterm isInputSignal]
      }
      if {$driver ne "NULL" && [string match sg13g2_x*or* [[[$driver getInst] getMaster] getName]] && $loads == 1} {
        lappend next {*}[inputs_of [$driver getInst]]
      } else {
        lappend leaves $input
      }
    }
    set front $next
  }
  return $leaves
}

proc distance {a b} {
  lassign [$a getAvgXY] found ax ay
  lassign [$b getAvgXY] found bx by
  return [dbu [expr {abs($ax - $bx) + abs($ay - $by)}]]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# ----------------------------------------------------------------------------
# Observer inputs by wrapper
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set registers 0
set register_distances {}
foreach register [concat [find_insts */u_observe_address/observe_q*] [find_insts */u_observe_data/observe_q*]] {
  if {![[$register getMaster] isSequential]} {
    continue
  }
  set wrapper [string range [$register getName] 0 [expr {[string first /u_observe_ [$register getName]] - 1}]]
  foreach leaf [tree_leaves $register] {
    lappend leaves_on($wrapper,[[$leaf getNet] getName]) $leaf
  }
  set macro [$block findInst $wrapper/u_mem]
  if {$macro ne "NULL"} {
    lassign [$register getLocation] x y
    set box [$macro getBBox]
    set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
    set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
    lappend register_distances [dbu [expr {$dx + $dy}]]
  }
  incr registers
}

# A repair buffer may stand between a broadcast net and an observer input.
# The nets upstream of each input through such single-input cells also
# reach the observer, so a pin whose path meets one of them is tapped, with
# the cells on the pin's own branch between.
foreach key [array names leaves_on] {
  set wrapper [lindex [split $key ,] 0]
  set net [[lindex $leaves_on($key) 0] getNet]
  while {$net ne "NULL" && ![info exists reaches($wrapper,[$net getName])]} {
    set reaches($wrapper,[$net getName]) [lindex $leaves_on($key) 0]
    set driver [driver_iterm $net]
    set inputs [expr {$driver eq "NULL" ? {} : [inputs_of [$driver getInst]]}]
    set net [expr {[llength $inputs] == 1 ? [[lindex $inputs 0] getNet] : "NULL"}]
  }
}
check observers [expr {$registers > 0}] "$registers address and data observe registers"
if {!$registers} {
  finish
}

# ----------------------------------------------------------------------------
# Cells between each macro pin and its tap
# ----------------------------------------------------------------------------

# From each A_ADDR and A_DIN pin upstream through single-input cells until a
# net reaches an input of the wrapper's own observer. Tied pins carry nothing.
set macros 0
set tapped 0
set tied 0
set between {}
set between_cells 0
set untapped {}
set leaf_distances {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock] || ![string match */u_mem [$macro getName]]} {
    continue
  }
  incr macros
  set wrapper [string range [$macro getName] 0 end-6]
  foreach pin [$macro getITerms] {
    set pin_name [[$pin getMTerm] getName]
    if {(![string match A_ADDR* $pin_name] && ![string match A_DIN* $pin_name]) || [$pin getNet] eq "NULL"} {
      continue
    }
    set label [$macro getName]/$pin_name
    set net [$pin getNet]
    set cells 0
    while {1} {
      if {[info exists reaches($wrapper,[$net getName])]} {
        break
      }
      set driver [driver_iterm $net]
      set inputs [expr {$driver eq "NULL" ? {} : [inputs_of [$driver getInst]]}]
      if {[llength $inputs] != 1} {
        set net NULL
        break
      }
      incr cells
      set net [[lindex $inputs 0] getNet]
    }
    if {$net eq "NULL"} {
      set driver [driver_iterm [$pin getNet]]
      if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        incr tied
      } else {
        lappend untapped $label
      }
      continue
    }
    incr tapped
    if {$cells} {
      lappend between "$label ($cells)"
      incr between_cells $cells
    }
    lappend leaf_distances [distance $reaches($wrapper,[$net getName]) $pin]
  }
}

check macros [expr {$macros > 0}] "$macros macros, $tapped pins tapped, $tied tied"
check untapped [expr {![llength $untapped]}] "pins reaching no observer input ([llength $untapped]) [some $untapped]"
check between [expr {![llength $between]}] "pins with cells before their tap ([llength $between], $between_cells cells) [some $between]"
if {[llength $leaf_distances]} {
  say [format "INFO  %-22s median %.1f um, largest %.1f um" "tap to pin" \
    [median $leaf_distances] [lindex [lsort -real $leaf_distances] end]]
}
if {[llength $register_distances]} {
  say [format "INFO  %-22s median %.1f um, largest %.1f um" "register to macro" \
    [median $register_distances] [lindex [lsort -real $register_distances] end]]
}
finish
