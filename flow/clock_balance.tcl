# ============================================================================
# clock_balance.tcl : ungated CORE_CLK branch delayed to the gated branches
# ============================================================================

# The tree builder gives the ungated registers a tree of their own beside the
# tree of clock gates and SRAMs, and does not balance the two. The ungated
# root gets a chain of buffers until its registers' mean arrival reaches that
# of the gated registers.

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Register clock pins below a net, through buffers only; gates are collected
# on the side
proc sinks_below {net gates_name} {
  upvar $gates_name gates
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        # Dummy loads from the tree builder drive nothing
        set below [[$inst findITerm X] getNet]
        if {$below ne "NULL"} {
          lappend nets $below
        }
      } elseif {[[$inst getMaster] getName] eq $::clock_gate_cell} {
        lappend gates $inst
      } elseif {[[$inst getMaster] isSequential]} {
        lappend pins "[plain_name $inst]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc arrival_range {pins} {
  set arrivals [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]
  return [format "%.3f to %.3f ns" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

set block      [ord::get_db_block]
set clock_pad  [pad_for core_clk]
set clock_root [[$clock_pad findITerm p2c] getNet]

# The two branches below the pad
set ungated_root ""
set gated_root   ""
foreach iterm [$clock_root getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || ![is_buffer $inst]} {
    continue
  }
  if {[string match *_regs [[[$inst findITerm X] getNet] getName]]} {
    set ungated_root $inst
  } else {
    set gated_root $inst
  }
}
if {$ungated_root eq "" || $gated_root eq ""} {
  error "clock_balance: the two CORE_CLK branches below the pad were not found"
}

set gates {}
set ungated_pins [sinks_below [[$ungated_root findITerm X] getNet] gates]
set gate_list {}
sinks_below [[$gated_root findITerm X] getNet] gate_list
set gated_pins {}
foreach gate $gate_list {
  set dummy {}
  lappend gated_pins {*}[sinks_below [[$gate findITerm GCLK] getNet] dummy]
}

estimate_parasitics -placement
set gated_mean   [mean_arrival $gated_pins]
set ungated_mean [mean_arrival $ungated_pins]
puts [format "Clock balance: %d gated registers at %.3f ns, %d ungated at %.3f ns" \
  [llength $gated_pins] $gated_mean [llength $ungated_pins] $ungated_mean]

# One buffer at a time, each in front of the last
set master [[ord::get_db] findMaster $clock_balance_buffer]
set location [$ungated_root getLocation]
set added 0
while {$ungated_mean < $gated_mean - $clock_balance_tolerance && $added < $clock_balance_limit} {
  set input [$ungated_root findITerm A]
  set upstream [$input getNet]
  set buffer [odb::dbInst_create $block $master clock_balance_$added]
  set net [odb::dbNet_create $block clock_balance_net_$added]
  $net setSigType CLOCK
  $input disconnect
  $input connect $net
  [$buffer findITerm A] connect $upstream
  [$buffer findITerm X] connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set ungated_root $buffer
  incr added
  estimate_parasitics -placement
  set ungated_mean [mean_arrival $ungated_pins]
}
puts [format "Clock balance: %d buffers, ungated registers now at %.3f ns" $added $ungated_mean]
puts "Clock balance: gated [arrival_range $gated_pins], ungated [arrival_range $ungated_pins]"
