# ============================================================================
# reset_net.tcl : core reset release net and its loads
# ============================================================================

# Asynchronous clear and preset pins by their recovery check in Liberty
proc is_async_pin {iterm} {
  global async_pins
  set master [[$iterm getInst] getMaster]
  set key "[$master getName]/[[$iterm getMTerm] getName]"
  if {![info exists async_pins($key)]} {
    set async_pins($key) 0
    set cell [sta::find_liberty_cell [$master getName]]
    if {$cell ne "NULL" && $cell ne ""} {
      foreach arc_set [$cell timing_arc_sets] {
        if {[$arc_set role] eq "recovery" && [[$arc_set to] name] eq [[$iterm getMTerm] getName]} {
          set async_pins($key) 1
        }
      }
    }
  }
  return $async_pins($key)
}

proc is_buffer_inst {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  return [expr {$cell ne "NULL" && $cell ne "" && [$cell is_buffer]}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# Loads below a net through buffers: the sink pins, the buffers and the
# deepest buffer level
proc buffered_loads {net} {
  set sinks {}
  set buffers {}
  set depth 0
  set level [list $net]
  while {[llength $level]} {
    set next {}
    foreach current $level {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set output [output_iterm $inst]
        if {[is_buffer_inst $inst] && $output ne ""} {
          lappend buffers $inst
          lappend next [$output getNet]
        } else {
          lappend sinks $iterm
        }
      }
    }
    if {[llength $next]} {
      incr depth
    }
    set level $next
  }
  return [list $sinks $buffers $depth]
}

proc async_count {sinks} {
  set count 0
  foreach iterm $sinks {
    incr count [is_async_pin $iterm]
  }
  return $count
}

# The release net is the one after the synchronizer, within a few cells of
# logic (the test-mode bypass), that reaches the most asynchronous pins
# through buffers alone.
proc reset_release_net {register} {
  set best ""
  set best_count 0
  set nets [list [[$register findITerm Q] getNet] 0]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net steps]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set count [async_count [lindex [buffered_loads $net] 0]]
    if {$count > $best_count} {
      set best $net
      set best_count $count
    }
    if {$steps >= 3} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || [$master isSequential] || [$master isBlock] || [is_buffer_inst $inst]} {
        continue
      }
      set output [output_iterm $inst]
      if {$output ne ""} {
        lappend nets [$output getNet] [expr {$steps + 1}]
      }
    }
  }
  if {$best eq ""} {
    error "reset tree: no asynchronous pin after [plain_name $register]"
  }
  return $best
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "reset tree: [$net getName] has no driver"
}
