# ============================================================================
# port_checks.tcl : sensor and serializer port spreads and windows
# ============================================================================

source flow/open.tcl

set odb_file   [setting CHECK_ODB $build_dir/8_final.odb]
set spef_file  [setting CHECK_SPEF ""]
set case_file  [setting CHECK_CASE ""]
set report_dir [setting CHECK_DIR build/checks]

set sensor_spread_limit 0.8
set switch_spread_limit 1.0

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

# Figures that rest on ideal clocks are printed but judge nothing
proc check {item ok text {ideal 0}} {
  global passed failed unjudged
  if {$ideal} {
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
  say "port_checks: $passed passed, $failed failed, $unjudged on ideal clocks"
  close $report
  exit [expr {$failed ? 1 : ($unjudged ? 2 : 0)}]
}

if {[llength $corners] != 1} {
  error "one corner per session: set CORNERS to slow or fast"
}
set corner $corners
file mkdir $report_dir
set report [open $report_dir/port_checks_$corner.txt w]
say "port_checks on $odb_file, corner $corner"

foreach file [list $odb_file $spef_file $case_file] {
  if {$file ne "" && ![file exists $file]} {
    check inputs 0 "$file is missing"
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

set sensor_ports {}
set serializer_ports {}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend sensor_ports "sen_data\[$bit\]"
  lappend serializer_ports "ser_data\[$bit\]"
}
lappend sensor_ports sen_lv sen_fv
lappend serializer_ports ser_lv ser_fv

# ----------------------------------------------------------------------------
# Path figures
# ----------------------------------------------------------------------------

# Clock edge that reaches a rising-edge clock pin, as its path's tag names it
proc clock_edge {pin min_max} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $min_max]
  if {$path eq "NULL" || ![regexp {(\S+) ([\^v]) \(clock (\S+)\)} [$path tag] -> clock edge mode]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  set edge_time [lindex [[get_clocks $clock] waveform] [expr {$edge eq "^" ? 0 : 1}]]
  return [list $path $clock $edge_time $mode]
}

# Clock delay to a clock pin from its edge at the clock's port. An ideal
# clock's arrival still holds delays that the timer does not use, so it
# counts as zero.
proc clock_delay {pin min_max} {
  lassign [clock_edge $pin $min_max] path clock edge_time mode
  if {$mode eq "ideal"} {
    return 0.0
  }
  return [expr {([$path arrival] - $edge_time) * 1e9}]
}

# Delay along the worst path from its first point to its end, in ns
proc path_delay {args} {
  set path_ends [find_timing_paths {*}$args]
  if {[llength $path_ends] == 0} {
    error "no path for $args"
  }
  set points [get_property [lindex $path_ends 0] points]
  return [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
}

# Delay from the launching clock edge at its port to the path's end, in ns.
# The path starts at the register output, whose arrival holds the clock.
proc launch_delay {args} {
  set path_ends [find_timing_paths {*}$args]
  if {[llength $path_ends] == 0} {
    error "no path for $args"
  }
  set points [get_property [lindex $path_ends 0] points]
  set start [get_cells -of_objects [get_property [lindex $points 0] pin]]
  set min_max [lindex $args [lsearch $args -path_delay]+1]
  lassign [clock_edge [get_pins -of_objects $start -filter "lib_pin_name == CLK"] $min_max] path clock edge_time
  set period [[get_clocks $clock] period]
  return [expr {fmod([get_property [lindex $points end] arrival] - $edge_time * 1e9, $period * 1e9)}]
}

proc worst_slack {args} {
  set path_ends [find_timing_paths {*}$args]
  if {[llength $path_ends] == 0} {
    error "no path for $args"
  }
  return [expr {[[lindex $path_ends 0] slack] * 1e9}]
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
# Sensor inputs: data minus clock
# ----------------------------------------------------------------------------

# High side: late data against an early clock; low side: early data against
# a late clock, so that the derates widen the spread.
say ""
say "Sensor inputs, data minus clock (ns): data from the pin to D, clock from pclk_in to CLK"
say [format "  %-13s %-32s %7s %7s %7s %7s %7s %7s %7s %7s" \
  pin register rise_lt rise_er fall_lt fall_er clk_lt clk_er high low]
set high_max -1e9
set low_min  1e9
foreach port_name $sensor_ports {
  set port [get_ports $port_name]
  set loads [register_loads [get_pins [plain_name [pad_for $port_name]]/p2c]]
  if {[llength $loads] == 0} {
    check sensor_$port_name 0 "no capture register on the pad output"
  }
  foreach data_pin $loads {
    set data {}
    foreach edge {rise fall} {
      foreach min_max {max min} {
        lappend data [path_delay -${edge}_from $port -to $data_pin -path_delay $min_max]
      }
    }
    lassign $data rise_late rise_early fall_late fall_early
    set clock_late  [clock_delay [clock_pin $data_pin] max]
    set clock_early [clock_delay [clock_pin $data_pin] min]
    set high [expr {max($rise_late, $fall_late) - $clock_early}]
    set low  [expr {min($rise_early, $fall_early) - $clock_late}]
    set register [get_full_name [get_cells -of_objects $data_pin]]
    say [format "  %-13s %-32s %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f" \
      $port_name [string map {u_core/u_capture/ ""} $register] \
      $rise_late $rise_early $fall_late $fall_early $clock_late $clock_early $high $low]
    if {$high > $high_max} {
      set high_max $high
      set high_pin $port_name
    }
    if {$low < $low_min} {
      set low_min $low
      set low_pin $port_name
    }
  }
}
set spread [expr {$high_max - $low_min}]
check sensor_spread [expr {$spread <= $sensor_spread_limit}] \
  [format "%.3f ns (highest %.3f at %s, lowest %.3f at %s), at most %.1f" \
    $spread $high_max $high_pin $low_min $low_pin $sensor_spread_limit] $ideal

# ----------------------------------------------------------------------------
# Serializer outputs: switching spread
# ----------------------------------------------------------------------------

say ""
say "Serializer outputs, core_clk edge to the pin (ns), late/early by bank and pin transition"
say [format "  %-13s %15s %15s %15s %15s" pin rise_bank^ rise_bankv fall_bank^ fall_bankv]
set latest  -1e9
set earliest 1e9
foreach port_name $serializer_ports {
  set port [get_ports $port_name]
  set row {}
  foreach bank {rise_bank fall_bank} {
    set clock_pins [get_pins u_core/u_output/${bank}*_reg/CLK]
    foreach edge {rise fall} {
      set pair {}
      foreach min_max {max min} {
        set delay [launch_delay -from $clock_pins -${edge}_to $port -path_delay $min_max]
        lappend pair $delay
        if {$delay > $latest} {
          set latest $delay
          set latest_at "$port_name $bank $edge"
        }
        if {$delay < $earliest} {
          set earliest $delay
          set earliest_at "$port_name $bank $edge"
        }
      }
      lappend row [format "%.3f/%.3f" {*}$pair]
    }
  }
  say [format "  %-13s %15s %15s %15s %15s" $port_name {*}$row]
}
set spread [expr {$latest - $earliest}]
check switch_spread [expr {$spread <= $switch_spread_limit}] \
  [format "%.3f ns (latest %.3f, %s; earliest %.3f, %s), at most %.1f" \
    $spread $latest $latest_at $earliest $earliest_at $switch_spread_limit] $ideal

# ----------------------------------------------------------------------------
# Interface windows at the pins
# ----------------------------------------------------------------------------

say ""
say "Sensor window, PCLK_IN rise at pclk_in (slack, ns)"
say [format "  %-13s %8s %8s" pin setup hold]
set misses {}
foreach port_name $sensor_ports {
  set port [get_ports $port_name]
  set setup [worst_slack -from $port -path_delay max]
  set hold  [worst_slack -from $port -path_delay min]
  say [format "  %-13s %8.3f %8.3f" $port_name $setup $hold]
  if {min($setup, $hold) < 0} {
    lappend misses $port_name
  }
}
check sensor_window [expr {[llength $misses] == 0}] \
  [expr {[llength $misses] ? "negative slack at $misses" : "no negative slack on [llength $sensor_ports] pins"}] $ideal

say ""
say "Serializer window, OCLK at oclk, each edge (slack, ns)"
say [format "  %-13s %8s %8s %8s %8s" pin setup^ hold^ setupv holdv]
set misses {}
foreach port_name $serializer_ports {
  set port [get_ports $port_name]
  set slacks [dict create]
  foreach min_max {max min} {
    foreach path_end [find_timing_paths -to $port -path_delay $min_max -group_path_count 64 -endpoint_path_count 64] {
      set key $min_max[[$path_end target_clk_edge] transition]
      set slack [expr {[$path_end slack] * 1e9}]
      if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
        dict set slacks $key $slack
      }
    }
  }
  set row {}
  foreach key {max^ min^ maxv minv} {
    if {![dict exists $slacks $key]} {
      error "$port_name has no [string map {max setup min hold} $key] path"
    }
    lappend row [dict get $slacks $key]
  }
  say [format "  %-13s %8.3f %8.3f %8.3f %8.3f" $port_name {*}$row]
  if {[tcl::mathfunc::min {*}$row] < 0} {
    lappend misses $port_name
  }
}
check serializer_window [expr {[llength $misses] == 0}] \
  [expr {[llength $misses] ? "negative slack at $misses" : "no negative slack on [llength $serializer_ports] pins"}] $ideal

say ""
finish
