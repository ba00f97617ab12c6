# ============================================================================
# clock_checks.tcl : CORE_CLK and PCLK_IN skew and insertion delay
# ============================================================================

source flow/open.tcl

set odb_file   [setting CHECK_ODB $build_dir/8_final.odb]
set spef_file  [setting CHECK_SPEF ""]
set case_file  [setting CHECK_CASE ""]
set report_dir [setting CHECK_DIR build/checks]

set core_skew_limit   0.6
set insertion_limit   3.5
set capture_skew_limit 0.5

# Only the latest and earliest sinks can make the worst pair, so the common
# path credit is computed for this many of each.
set pair_depth 20

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set passed 0
set failed 0
set unjudged 0
set ideal 0

proc say {text} {
  global report
  puts $text
  puts $report $text
}

# Before the tree every figure rests on ideal clocks and judges nothing
proc check {item ok text {on_clocks 1}} {
  global passed failed unjudged ideal
  if {$ideal && $on_clocks} {
    set status IDEAL
    incr unjudged
  } elseif {$ok} {
    set status PASS
    incr passed
  } else {
    set status FAIL
    incr failed
  }
  say [format "%-5s %-22s %s" $status $item $text]
}

proc finish {} {
  global passed failed unjudged report
  say "clock_checks: $passed passed, $failed failed, $unjudged on ideal clocks"
  close $report
  exit [expr {$failed ? 1 : ($unjudged ? 2 : 0)}]
}

if {[llength $corners] != 1} {
  error "one corner per session: set CORNERS to slow or fast"
}
set corner $corners
file mkdir $report_dir
set report [open $report_dir/clock_checks_$corner.txt w]
say "clock_checks on $odb_file, corner $corner"

foreach file [list $odb_file $spef_file $case_file] {
  if {$file ne "" && ![file exists $file]} {
    check inputs 0 "$file is missing" 0
    finish
  }
}

# ----------------------------------------------------------------------------
# Design, constraints and parasitics
# ----------------------------------------------------------------------------

read_views
read_db $odb_file

# Before clock tree synthesis the core_clk pad drives every sink itself
set root_fanout [llength [[[[pad_for core_clk] findITerm p2c] getNet] getITerms]]
set ::clock_tree_built [expr {$root_fanout <= 20}]
set ideal [expr {!$::clock_tree_built}]
read_sdc $func_sdc
source $platform_dir/setRC.tcl

if {$case_file ne ""} {
  say "case: $case_file"
  source $case_file
}

if {$spef_file ne ""} {
  read_spef $spef_file
  set parasitics "SPEF $spef_file"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
say "parasitics $parasitics, clocks [expr {$ideal ? "ideal (no tree)" : "propagated"}]"
sta::find_requireds

# ----------------------------------------------------------------------------
# Sink arrivals
# ----------------------------------------------------------------------------

# Every sink is a rising-edge clock pin. Its path's tag names the clock edge
# that reaches it, and the figure counts from that edge at the clock's port.
# It includes the delay of the SDC's driving cell into the port's load.
proc sink_path {pin min_max} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $min_max]
  if {$path eq "NULL" || ![regexp {(\S+) ([\^v]) \(clock (\S+)\)} [$path tag] -> clock edge mode]} {
    error "no clock arrival at [get_full_name $pin]"
  }

  # An ideal clock's arrival still holds the wire and cell delays that the
  # timer does not use, so its sinks count as zero.
  if {$mode eq "ideal"} {
    return [list 0.0 $path $clock]
  }
  set edge_time [lindex [[get_clocks $clock] waveform] [expr {$edge eq "^" ? 0 : 1}]]
  return [list [expr {([$path arrival] - $edge_time) * 1e9}] $path $clock]
}

# Late and early delays, the pin and its clock, by sink name
proc sink_delays {pins} {
  set sinks {}
  foreach pin $pins {
    lassign [sink_path $pin max] late path clock
    dict set sinks [get_full_name $pin] [list $late [lindex [sink_path $pin min] 0] $pin $clock]
  }
  return $sinks
}

# Both paths are derated from the source on, so the part they share is
# credited back: the late minus early arrival at the last shared pin.
proc common_credit {late_pin early_pin} {
  set late_path [lindex [sink_path $late_pin max] 1]
  if {[string match "*(clock ideal)*" [$late_path tag]]} {
    return 0.0
  }
  set late_pins  [lreverse [$late_path pins]]
  set early_pins [lreverse [[lindex [sink_path $early_pin min] 1] pins]]
  set shared ""
  foreach a $late_pins b $early_pins {
    if {$a ne $b} { break }
    set shared $a
  }
  if {$shared eq ""} {
    return 0.0
  }
  set credits {}
  foreach edge {rise fall} {
    lappend credits [expr {[get_property $shared arrival_max_$edge] - [get_property $shared arrival_min_$edge]}]
  }
  return [tcl::mathfunc::min {*}$credits]
}

# Worst skew of a group: late delay of one sink against the early delay of
# another, less their shared path's credit, searched over the extreme sinks
proc group_skew {sinks} {
  global pair_depth
  set by_late  [lsort -real -decreasing -index 1 [lmap {name value} $sinks {list $name [lindex $value 0]}]]
  set by_early [lsort -real -increasing -index 1 [lmap {name value} $sinks {list $name [lindex $value 1]}]]
  set worst [list 0.0 0.0 "" ""]
  foreach late_sink [lrange $by_late 0 $pair_depth-1] {
    foreach early_sink [lrange $by_early 0 $pair_depth-1] {
      lassign $late_sink late_name late
      lassign $early_sink early_name early
      if {$late_name eq $early_name} { continue }
      set credit [common_credit [lindex [dict get $sinks $late_name] 2] [lindex [dict get $sinks $early_name] 2]]
      set skew [expr {$late - $early - $credit}]
      if {[lindex $worst 2] eq "" || $skew > [lindex $worst 0]} {
        set worst [list $skew $credit $late_name $early_name]
      }
    }
  }
  return [list {*}$worst {*}[lindex $by_late 0] {*}[lindex $by_early 0]]
}

proc report_group {item title sinks limit} {
  lassign [group_skew $sinks] skew credit late_name early_name latest_name latest earliest_name earliest
  say ""
  say "$title: [dict size $sinks] sinks"
  say [format "  latest   %7.3f ns  %s" $latest $latest_name]
  say [format "  earliest %7.3f ns  %s" $earliest $earliest_name]
  say [format "  spread without credit %.3f ns" [expr {$latest - $earliest}]]
  if {$late_name ne ""} {
    say [format "  worst pair %s late, %s early" $late_name $early_name]
    say [format "  skew %.3f ns after %.3f ns shared path credit" $skew $credit]
  }

  # The output banks are clocked through the divider, whose own delay shows
  # in the group's figure. The sinks of the tree alone are given beside it.
  set clock [lindex [dict get $sinks $earliest_name] 3]
  set direct [dict filter $sinks script {name value} {expr {[lindex $value 3] eq $clock}}]
  if {[dict size $direct] < [dict size $sinks] && [dict size $direct] > 1} {
    lassign [group_skew $direct] direct_skew
    say [format "  %s sinks alone (%d): skew %.3f ns" $clock [dict size $direct] $direct_skew]
  }
  check $item [expr {$skew <= $limit}] [format "%.3f ns, at most %.1f" $skew $limit]
}

# Register loads of a driver, through buffers and delay cells
proc register_loads {driver} {
  set found {}
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set master [get_property $cell ref_name]
    if {[get_property $load lib_pin_name] eq "D" && [string match sg13g2_*df* $master]} {
      lappend found $load
    } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]} {
      lappend found {*}[register_loads [get_pins -of_objects $cell -filter "direction == output"]]
    }
  }
  return $found
}

proc clock_pin {data_pin} {
  return [get_pins -of_objects [get_cells -of_objects $data_pin] -filter "lib_pin_name == CLK"]
}

# ----------------------------------------------------------------------------
# CORE_CLK
# ----------------------------------------------------------------------------

set core_clock [get_clocks CORE_CLK]
set rising  [sink_delays [all_registers -rise_clock $core_clock -clock_pins]]
set falling [sink_delays [all_registers -fall_clock $core_clock -clock_pins]]

report_group core_skew_rise "CORE_CLK rising-edge sinks (registers and SRAM A_CLK)" $rising $core_skew_limit
report_group core_skew_fall "CORE_CLK falling-edge sinks" $falling $core_skew_limit

set insertion -1.0
set insertion_sink ""
set tree_insertion 0.0
foreach {name value} [dict merge $rising $falling] {
  set late [lindex $value 0]
  if {$late > $insertion} {
    set insertion $late
    set insertion_sink $name
  }
  if {[lindex $value 3] eq "CORE_CLK"} {
    set tree_insertion [expr {max($tree_insertion, $late)}]
  }
}
say ""
say [format "  insertion to CORE_CLK sinks alone %.3f ns" $tree_insertion]
check core_insertion [expr {$insertion <= $insertion_limit}] \
  [format "%.3f ns from core_clk to %s, at most %.1f" $insertion $insertion_sink $insertion_limit]

# SRAM clock against its read registers, late delays on both sides
say ""
say "SRAM A_CLK against the mean of its read registers (late delays, ns)"
say [format "  %-40s %8s %8s %8s %5s" macro A_CLK rdata diff regs]
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
  set name [get_full_name $macro]
  set macro_delay [lindex [dict get $rising $name/A_CLK] 0]
  set reads {}
  foreach dout [get_pins -of_objects $macro -filter "lib_pin_name =~ A_DOUT*"] {
    foreach data_pin [register_loads $dout] {
      lappend reads [lindex [dict get $rising [get_full_name [clock_pin $data_pin]]] 0]
    }
  }
  if {[llength $reads] == 0} {
    check sram_reads 0 "$name: no read register found on A_DOUT" 0
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$reads] / [llength $reads]}]
  say [format "  %-40s %8.3f %8.3f %+8.3f %5d" $name $macro_delay $mean [expr {$macro_delay - $mean}] [llength $reads]]
}

# ----------------------------------------------------------------------------
# PCLK_IN capture registers
# ----------------------------------------------------------------------------

set sensor_ports {}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend sensor_ports "sen_data\[$bit\]"
}
lappend sensor_ports sen_lv sen_fv

set capture_clocks {}
foreach port $sensor_ports {
  set loads [register_loads [get_pins [plain_name [pad_for $port]]/p2c]]
  if {[llength $loads] == 0} {
    check capture_$port 0 "no capture register on the pad output" 0
  }
  foreach data_pin $loads {
    lappend capture_clocks [clock_pin $data_pin]
  }
}
report_group capture_skew "PCLK_IN capture registers" [sink_delays $capture_clocks] $capture_skew_limit

say ""
finish
