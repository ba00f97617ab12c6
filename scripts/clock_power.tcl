# ============================================================================
# clock_power.tcl : clock network cells by kind and clock
# ============================================================================

source flow/open.tcl

set odb_file   [setting CLOCK_POWER_ODB $build_dir/8_final.odb]
set cells_file [setting CLOCK_POWER_CELLS build/clock_power/clock_cells.tsv]

read_db $odb_file
set block [ord::get_db_block]
set handle [open $cells_file w]

proc record {args} {
  global handle
  puts $handle [join $args "\t"]
}

proc area_of {master} {
  return [format %.4f [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock pins by master
proc is_register {master} {
  return [expr {[$master isSequential] && ![$master isBlock] && [$master getName] ne $::clock_gate_cell}]
}

proc is_clock_pin {master pin} {
  if {[$master isBlock]} {
    return [string match *CLK $pin]
  }
  if {[$master getName] eq $::clock_gate_cell} {
    return [expr {$pin eq "CLK"}]
  }
  return [expr {[is_register $master] && $pin in {CLK GATE GATE_N}}]
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The divided clocks start at the OR gates behind the divider registers, where
# func.sdc defines them. They are walked first, so that the test input of a
# mux never claims them for CORE_CLK.
set sources {}
foreach {clock pattern} {OCLK_DIV */u_output/u_div_or/u_or OCLK_Q */u_output/u_q_or/u_or} {
  set found [find_insts $pattern]
  if {[llength $found] != 1} {
    record odd "[llength $found] instances match $pattern, the source of $clock"
    continue
  }
  lappend sources $clock [lindex $found 0]
}
foreach {clock port} {CORE_CLK core_clk PCLK_IN pclk_in} {
  lappend sources $clock [pad_for $port]
}

# ----------------------------------------------------------------------------
# Walk
# ----------------------------------------------------------------------------

# From each source forward through buffers, inverters and logic, through a
# clock gate from CLK to GCLK and through a 2:1 mux from A0 only: func.sdc
# holds test_mode, the select of every clock mux, low. The walk stops at
# register, SRAM and pad pins. Each reached cell keeps its clock, the gate
# above it and the CORE_CLK tap above it, or - for none.
set reached [dict create]
set seen_nets [dict create]
set reached_pins [dict create]
set held_pins [dict create]
set registers_below [dict create]
set srams_below [dict create]

# A gate whose enable comes from the test_mode pad through buffers passes no
# clock in functional mode, where func.sdc holds test_mode low, so the
# sign-off command counts neither it nor the cells below it as clock
proc held_by_test_mode {inst} {
  set net [[$inst findITerm GATE] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set cell [$driver getInst]
    if {[[$cell getMaster] isPad]} {
      return [expr {[plain_name $cell] eq [plain_name [pad_for test_mode]]}]
    }
    if {![string match sg13g2_buf* [[$cell getMaster] getName]]} {
      return 0
    }
    set net [[$cell findITerm A] getNet]
  }
  return 0
}

# Clock pins below a held gate, through its buffer
proc hold_below {inst} {
  global held_pins
  set nets [output_nets $inst]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      set master [$cell getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[is_clock_pin $master $pin]} {
        dict set held_pins "[plain_name $cell]/$pin" 1
      } elseif {[string match sg13g2_buf* [$master getName]]} {
        lappend nets {*}[output_nets $cell]
      }
    }
  }
}

proc reach {inst clock gate tap} {
  global reached
  set name [plain_name $inst]
  if {[dict exists $reached $name]} {
    lassign [dict get $reached $name] - known
    if {$known ne $clock} {
      record odd "$name is reached from $known and from $clock"
    }
    return 0
  }
  dict set reached $name [list $inst $clock $gate $tap]
  return 1
}

foreach {clock source} $sources {
  reach $source $clock - -
  # A pad's pad pin is an output too, on the bond pad
  set nets [expr {[[$source getMaster] isPad] ? [[$source findITerm p2c] getNet] : [output_nets $source]}]
  set pending [lmap net $nets {list $net $clock - -}]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net clock gate tap
    if {[dict exists $seen_nets [$net getId]]} {
      continue
    }
    dict set seen_nets [$net getId] 1
    set driver [driver_of $net]
    set driver_name [expr {$driver eq "" ? "-" : [plain_name [$driver getInst]]}]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      set name [plain_name $inst]
      if {[is_clock_pin $master $pin]} {
        dict set reached_pins "$name/$pin" 1
      }
      if {[$master isPad]} {
        reach $inst $clock $gate $tap
      } elseif {[$master isBlock]} {
        if {![is_clock_pin $master $pin]} {
          record odd "$clock reaches $name/$pin, no clock pin"
        }
        reach $inst $clock $gate $tap
        dict lappend srams_below $driver_name $name
      } elseif {[$master getName] eq $clock_gate_cell} {
        if {$pin ne "CLK"} {
          record odd "$clock reaches $name/$pin of a clock gate"
          continue
        }
        if {[held_by_test_mode $inst]} {
          record held $name $clock
          hold_below $inst
          continue
        }
        if {[reach $inst $clock $name $tap]} {
          lappend pending {*}[lmap next [output_nets $inst] {list $next $clock $name $tap}]
        }
      } elseif {[is_register $master]} {
        if {![is_clock_pin $master $pin]} {
          record odd "$clock reaches $name/$pin, no clock pin"
          continue
        }
        dict lappend registers_below $driver_name $name
        if {[string match spare_* $name]} {
          record spare $name $clock
        }
        if {$gate ne "-"} {
          record register $gate $name
        }
      } elseif {[$master getType] eq "CORE_ANTENNACELL"} {
        reach $inst $clock $gate $tap
      } elseif {[string match sg13g2_mux2* [$master getName]] && $pin ne "A0"} {
        if {$pin ne "A1"} {
          record odd "$clock reaches $name/$pin, the select of a mux"
        }
      } else {
        set below_tap [expr {[string match clock_tap_* $name] ? $name : $tap}]
        if {[reach $inst $clock $gate $below_tap]} {
          lappend pending {*}[lmap next [output_nets $inst] {list $next $clock $gate $below_tap}]
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Kinds
# ----------------------------------------------------------------------------

# By the names that the flow gives, each checked against the connectivity
# that the name implies. A cell that fails its check is unclassified.
proc kind_of {inst clock gate tap} {
  global clock_gate_cell
  set name [plain_name $inst]
  set master [$inst getMaster]
  set master_name [$master getName]
  set outputs [output_nets $inst]
  set trunk [expr {$clock eq "CORE_CLK" && $gate eq "-"}]
  if {[$master isPad]} {
    return pad
  }
  if {[$master isBlock]} {
    return sram
  }
  if {[$master getType] eq "CORE_ANTENNACELL"} {
    return antenna
  }
  if {$master_name eq $clock_gate_cell} {
    return [expr {[regexp {_split_[0-9]+$} $name] ? "gate_copy" : "gate"}]
  }
  if {[regexp {^clock_(trunk_[0-9]+|root|branch_[a-z]+|east_[0-9]+)$} $name] && $trunk && $tap eq "-"} {
    return trunk
  }
  if {[regexp {^clock_tap_[a-z_]+$} $name] && $trunk} {
    return tap
  }
  if {[regexp {^clock_delay_[a-z_]+_[0-9]+$} $name] && $trunk && $tap eq "-"} {
    return delay
  }
  if {[regexp {^clock_trim_[0-9]+$} $name] && $clock eq "CORE_CLK" && $gate eq "-"} {
    return trim
  }
  if {[regexp {^clock_leaf_[0-9]+$} $name] && $trunk} {
    if {[dict exists $::srams_below $name]} {
      return leaf_sram
    }
    set below [expr {[dict exists $::registers_below $name] ? [dict get $::registers_below $name] : {}}]
    if {[llength $below] && [llength [lsearch -all -inline -not -glob $below spare_*]] == 0} {
      return leaf_spare
    }
    return leaf
  }
  if {[regexp {^(_[0-9]+_(_split_[0-9]+)?)_drive$} $name -> gate_name] && $gate eq $gate_name} {
    set input [[$inst findITerm A] getNet]
    set source [driver_of $input]
    if {$source ne "" && [plain_name [$source getInst]] eq $gate_name} {
      return gate_buffer
    }
  }
  if {[regexp {^clock_capture_(root|north|south)$} $name] && $clock eq "PCLK_IN"} {
    return capture
  }
  if {[string match clkbuf_* $name] && [llength $outputs]} {
    return [expr {$gate eq "-" ? "builder" : "builder_gated"}]
  }
  if {[string match clkload* $name] && [llength $outputs] == 0} {
    return load
  }
  if {[regexp {^oclk_spine_[a-z]+_[a-z]+$} $name] && $clock eq "OCLK_Q"} {
    return spine
  }
  if {[regexp {_pad_drive$} $name] && [llength $outputs] == 1} {
    set loads [lmap iterm [[lindex $outputs 0] getITerms] {
      expr {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isPad] ? 1 : [continue]}
    }]
    if {[llength $loads]} {
      return pad_buffer
    }
  }
  if {[regexp {/u_output/u_[a-z_]+/u_(mux|inv|or)$} $name]} {
    return divider
  }
  return unclassified
}

dict for {name value} $reached {
  lassign $value inst clock gate tap
  set master [$inst getMaster]
  set registers [expr {[dict exists $registers_below $name] ? [llength [dict get $registers_below $name]] : 0}]
  set srams [expr {[dict exists $srams_below $name] ? [llength [dict get $srams_below $name]] : 0}]
  record cell $name [$master getName] [area_of $master] [kind_of $inst $clock $gate $tap] $clock $gate $tap \
    $registers $srams
}

# Gates and the RTL gate of each copy
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_cell} {
    set name [plain_name $inst]
    record gate $name [regsub {_split_[0-9]+$} $name ""]
  }
}

# ----------------------------------------------------------------------------
# Clock pins left out of the walk
# ----------------------------------------------------------------------------

# A pin on a tie cell is held and no clock pin
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || ![is_clock_pin $master $pin]} {
      continue
    }
    set key "[plain_name $inst]/$pin"
    if {[dict exists $reached_pins $key]} {
      continue
    }
    if {[dict exists $held_pins $key]} {
      record held_pin $key
      continue
    }
    set driver [driver_of [$iterm getNet]]
    if {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      record tied $key
    } else {
      record unreached $key
    }
  }
}

record end
close $handle
