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
set oclk_high_share     0.5

# OCLK is high for half its period within a tolerance at the pin. The outputs
# change half a core cycle (a sixth of OCLK) after each OCLK edge. A late
# falling edge comes closer to the falling bank's change after it, and an
# early one brings the rising bank's change closer to the rising edge,
# because the rising bank and OCLK's falling edge come from the same
# falling-edge register. Either may take what the half core cycle leaves
# after the serializer's 2.0 ns hold, the 1.0 ns switching spread and 0.5 ns
# of uncertainty.
set serializer_hold        2.0
set oclk_uncertainty       0.5
proc oclk_high_tolerance {period} {
  global serializer_hold switch_spread_limit oclk_uncertainty
  return [expr {$period / 6.0 - $serializer_hold - $switch_spread_limit - $oclk_uncertainty}]
}

# Slowest sensor edge at the pins (10% to 90%) for which the interface
# datasheet states the sensor spread, section 3.2
set sensor_edge_ns 1.0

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
  say "port_checks: $passed passed, $failed failed, $unjudged on ideal clocks"
  close $report
  exit [expr {$failed ? 1 : ($unjudged ? 2 : 0)}]
}

# Each figure is computed apart, so that one that fails to compute is
# reported as a failure and the others still run.
proc figure {item script} {
  if {[catch {uplevel 1 $script} message]} {
    check $item 0 "not computed: $message" 0
  }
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
source flow/layer_rc.tcl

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
say "parasitics $parasitics, clocks [expr {$ideal ? "ideal (no tree)" : "propagated"}], functional mode"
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

# Transition at which a register or macro clock pin triggers, from its
# clock-to-output arc in the Liberty view
proc active_edge {pin} {
  global active_edges
  set cell [get_property [get_cells -of_objects $pin] liberty_cell]
  set port_name [get_property $pin lib_pin_name]
  set key [$cell name]/$port_name
  if {![info exists active_edges($key)]} {
    set active_edges($key) ""
    foreach arc_set [$cell timing_arc_sets] {
      if {[$arc_set role] in {"Reg Clk to Q" "Latch En to Q"} && [[$arc_set from] name] eq $port_name} {
        set active_edges($key) [[lindex [$arc_set timing_arcs] 0] from_edge_name]
        break
      }
    }
  }
  return $active_edges($key)
}

proc edge_time {clock edge} {
  return [expr {[lindex [[get_clocks $clock] waveform] [expr {$edge eq "^" ? 0 : 1}]] * 1e9}]
}

# Clock, edge, arrival (ns) and path of every clock tag at a pin. An ideal
# clock's arrival still holds delays that the timer does not use, so it is
# taken at its edge.
proc clock_paths {pin rf min_max} {
  set found {}
  set iterator [[lindex [$pin vertices] 0] path_iterator $rf $min_max]
  while {[$iterator has_next]} {
    set path [$iterator next]
    if {[regexp {^\S+ \S+ [\^v](?:max|min) (\S+) ([\^v]) \(clock (prop|ideal)\)} [$path tag] -> clock edge mode]} {
      set arrival [expr {$mode eq "ideal" ? [edge_time $clock $edge] : [$path arrival] * 1e9}]
      lappend found [list $clock $edge $arrival $path]
    }
  }
  $iterator finish
  return $found
}

# Latest (max) or earliest (min) arrival of one clock edge at a pin, with
# the pin's transition and the path
proc clock_arrival {pin clock edge min_max {transitions {rise fall}}} {
  set best ""
  foreach rf $transitions {
    foreach found [clock_paths $pin $rf $min_max] {
      lassign $found found_clock found_edge arrival path
      if {$found_clock ne $clock || $found_edge ne $edge} {
        continue
      }
      if {$best ne "" && [lindex $best 0] ne $rf} {
        error "$clock $edge reaches [get_full_name $pin] on both transitions"
      }
      if {$best eq "" || ($min_max eq "max" ? $arrival > [lindex $best 1] : $arrival < [lindex $best 1])} {
        set best [list $rf $arrival $path]
      }
    }
  }
  return $best
}

# Timing arc delay between two pins before derating, in ns
proc arc_delay {from from_rf to to_rf min_max} {
  set iterator [[lindex [$to vertices] 0] in_edge_iterator]
  set found ""
  while {[$iterator has_next]} {
    set edge [$iterator next]
    if {[$edge from_pin] ne $from} {
      continue
    }
    foreach arc [$edge timing_arcs] {
      if {[$arc from_edge_name] eq $from_rf && [$arc to_edge_name] eq $to_rf} {
        set delays [$edge arc_delays $arc]
        if {[llength $delays] != 2} {
          error "expected a min and a max delay on [get_full_name $from] to [get_full_name $to]"
        }
        set found [list [$edge role] [expr {[lindex $delays [expr {$min_max eq "max"}]] * 1e9}]]
      }
    }
  }
  $iterator finish
  if {$found eq ""} {
    error "no timing arc from [get_full_name $from] $from_rf to [get_full_name $to] $to_rf"
  }
  return $found
}

# Pins, transitions and arrivals of a clock path from its source to the sink
proc clock_points {sink clock edge min_max} {
  lassign [clock_arrival $sink $clock $edge $min_max [active_edge $sink]] rf arrival path
  if {$rf eq ""} {
    error "no $clock $edge arrival at [get_full_name $sink]"
  }
  set points {}
  foreach pin [lrange [lreverse [$path pins]] 0 end-1] {
    lassign [clock_arrival $pin $clock $edge $min_max] pin_rf pin_arrival
    if {$pin_rf eq ""} {
      error "no $clock $edge arrival at [get_full_name $pin]"
    }
    lappend points [list $pin $pin_rf $pin_arrival]
  }
  lappend points [list $sink $rf $arrival]
  return $points
}

# A path's delay split into its terms, in ns: port to pad, pad cells, wires,
# other cells and the derate that the timer added to all of them. The timer
# puts the delay of the SDC's driving cell on the port's wire, so it shows
# in the port to pad term.
proc path_terms {points min_max} {
  set terms [dict create start [lindex $points 0 2] drive 0.0 pad 0.0 wire 0.0 cell 0.0 derate 0.0]
  lassign [lindex $points 0] previous previous_rf previous_arrival
  foreach point [lrange $points 1 end] {
    lassign $point pin rf arrival
    lassign [arc_delay $previous $previous_rf $pin $rf $min_max] role raw
    if {[$previous is_top_level_port]} {
      set term drive
    } elseif {$role eq "wire"} {
      set term wire
    } elseif {[string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set term pad
    } else {
      set term cell
    }
    dict set terms $term [expr {[dict get $terms $term] + $raw}]
    dict set terms derate [expr {[dict get $terms derate] + $arrival - $previous_arrival - $raw}]
    lassign $point previous previous_rf previous_arrival
  }
  dict set terms end $previous_arrival
  return $terms
}

# Pins, transitions and arrivals of a timed path's data part
proc data_points {path_end} {
  set points {}
  foreach point [get_property $path_end points] {
    lappend points [list [$point pin] [expr {[$point edge] eq "^" ? "rise" : "fall"}] [expr {[$point arrival] * 1e9}]]
  }
  return $points
}

proc path_end {args} {
  set path_ends [find_timing_paths {*}$args]
  if {[llength $path_ends] == 0} {
    error "no path for $args"
  }
  return [lindex $path_ends 0]
}

proc worst_slack {args} {
  return [expr {[[path_end {*}$args] slack] * 1e9}]
}

proc clock_pin {data_pin} {
  return [get_pins -of_objects [get_cells -of_objects $data_pin] -filter "lib_pin_name == CLK"]
}

# Capture registers of a sensor pin: the ends of its timed paths
proc capture_pins {port} {
  set ends {}
  foreach path_end [find_timing_paths -from [get_ports $port] -path_delay max \
                      -group_path_count 16 -endpoint_path_count 1] {
    if {[$path_end is_check]} {
      lappend ends [$path_end pin]
    }
  }
  return $ends
}

# Last pin that two clock paths share, given root first
proc common_pin {pins_a pins_b} {
  set common ""
  foreach a $pins_a b $pins_b {
    if {$a ne $b} {
      break
    }
    set common $a
  }
  return $common
}

# Late minus early arrival of a clock edge at a pin, which the timer credits
# back on the part of two paths that they share
proc credit_at {pin clock edge} {
  set late  [lindex [clock_arrival $pin $clock $edge max] 1]
  set early [lindex [clock_arrival $pin $clock $edge min] 1]
  if {$late eq "" || $early eq ""} {
    error "no $clock $edge arrival at [get_full_name $pin]"
  }
  return [expr {$late - $early}]
}

# Terms of several paths side by side, each counted from its own start
proc say_terms {titles paths} {
  set columns [string repeat " %12s" [llength $titles]]
  say [format "    %-20s$columns" term {*}$titles]
  foreach {term title} {drive "port to pad" pad "pad cell" wire "wire" cell "cell" derate "derate (5% OCV)"} {
    say [format "    %-20s$columns" $title {*}[lmap terms $paths {format %.3f [dict get $terms $term]}]]
  }
  say [format "    %-20s$columns" "delay" \
    {*}[lmap terms $paths {format %.3f [expr {[dict get $terms end] - [dict get $terms start]}]}]]
}

# Worst of a set of entries taken in pairs: the high value of one against
# the low value of another, less the credit on the clock path they share.
# Each entry is a list of high, low, clock pin and its name.
proc worst_pair {entries credit_of} {
  set worst ""
  foreach a $entries {
    foreach b $entries {
      set credit [{*}$credit_of [lindex $a 2] [lindex $b 2]]
      set spread [expr {[lindex $a 0] - [lindex $b 1] - $credit}]
      if {$worst eq "" || $spread > [lindex $worst 0]} {
        set worst [list $spread $credit $a $b]
      }
    }
  }
  return $worst
}

# ----------------------------------------------------------------------------
# Interface windows at the pins
# ----------------------------------------------------------------------------

# The sensor's edge lies between the SDC's driving cell (the sharpest, worst
# for hold) and the stated slowest edge (worst for setup), so the window is
# timed at both and each pin keeps the worse slack. The driving cell must be
# cleared for the stated edge, because the timer ignores an input transition
# on a port with a driving cell.
proc use_sensor_edge {} {
  global sensor_ports sensor_edge_ns
  foreach port_name $sensor_ports {
    sta::set_drive_cell_cmd NULL NULL [get_ports $port_name] NULL 0 0 NULL \
      [sta::parse_rise_fall_flags {}] [sta::parse_min_max_all_flags {}]
  }
  set_input_transition $sensor_edge_ns [get_ports $sensor_ports]
}

proc sensor_slacks {} {
  global sensor_ports
  set slacks [dict create]
  foreach port_name $sensor_ports {
    set port [get_ports $port_name]
    dict set slacks $port_name [list [worst_slack -from $port -path_delay max] [worst_slack -from $port -path_delay min]]
  }
  return $slacks
}

set drive_cell [lindex [regexp -inline -line {^set_driving_cell -lib_cell (\S+) } [read [set sdc_channel [open $func_sdc]]]] 1]
close $sdc_channel
if {$drive_cell eq ""} {
  error "no set_driving_cell in $func_sdc"
}

say ""
say "Sensor window edges: driving cell $drive_cell and $sensor_edge_ns ns at the pins, worse slack of the two"
say "Sensor window, PCLK_IN rise at pclk_in (slack, ns)"
say [format "  %-13s %8s %8s" pin setup hold]
figure sensor_window {
  set sharp [sensor_slacks]
  use_sensor_edge
  set slow [sensor_slacks]
  set misses {}
  foreach port_name $sensor_ports {
    set setup [expr {min([lindex [dict get $sharp $port_name] 0], [lindex [dict get $slow $port_name] 0])}]
    set hold  [expr {min([lindex [dict get $sharp $port_name] 1], [lindex [dict get $slow $port_name] 1])}]
    say [format "  %-13s %8.3f %8.3f" $port_name $setup $hold]
    if {min($setup, $hold) < 0} {
      lappend misses $port_name
    }
  }
  check sensor_window [expr {[llength $misses] == 0}] \
    [expr {[llength $misses] ? "negative slack at $misses" : "no negative slack on [llength $sensor_ports] pins"}]
}

say ""
say "Serializer window, OCLK at oclk, each edge (slack, ns)"
say [format "  %-13s %8s %8s %8s %8s" pin setup^ hold^ setupv holdv]
figure serializer_window {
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
    [expr {[llength $misses] ? "negative slack at $misses" : "no negative slack on [llength $serializer_ports] pins"}]
}

# ----------------------------------------------------------------------------
# Serializer outputs: switching spread within each bank
# ----------------------------------------------------------------------------

# Each bank switches its 14 outputs at one OCLK edge, through the XOR with
# the other bank. A pin's delay runs from the bank's clock source, where the
# generated clock is defined, to the pin, for either pin transition.
proc bank_credit {clock_a clock_b} {
  global bank_clock bank_paths bank_source
  lassign $bank_clock clock edge
  set common [common_pin $bank_paths($clock_a) $bank_paths($clock_b)]
  return [expr {[credit_at $common $clock $edge] - [credit_at $bank_source $clock $edge]}]
}

foreach {bank item} {rise_bank switch_spread_rise fall_bank switch_spread_fall} {
  say ""
  figure $item {
    set clock_pins [get_pins -quiet u_core/u_output/${bank}*_reg/CLK]
    if {[llength $clock_pins] == 0} {
      error "no $bank registers found"
    }

    # The bank's clock edge at its registers
    set bank_clock ""
    foreach pin $clock_pins {
      foreach found [clock_paths $pin [active_edge $pin] max] {
        lappend bank_clock [lrange $found 0 1]
      }
    }
    set bank_clock [lsort -unique $bank_clock]
    if {[llength $bank_clock] != 1} {
      error "$bank registers see [llength $bank_clock] clock edges: $bank_clock"
    }
    set bank_clock [lindex $bank_clock 0]
    lassign $bank_clock clock edge

    say "Serializer $bank on $clock $edge, from the clock source to the pin (ns)"
    say [format "  %-13s %-18s %8s %8s %8s %8s" pin register rise_lt rise_er fall_lt fall_er]
    array unset bank_paths
    set entries {}
    set found_pins 0
    foreach port_name $serializer_ports {
      set port [get_ports $port_name]
      set row {}
      foreach rf {rise fall} {
        foreach min_max {max min} {
          set path_end [path_end -from $clock_pins -${rf}_to $port -path_delay $min_max]
          set data [data_points $path_end]
          set register_clock [clock_pin [lindex $data 0 0]]
          set points [concat [clock_points $register_clock $clock $edge $min_max] $data]
          set terms($rf,$min_max) [path_terms $points $min_max]
          lappend row [expr {[dict get $terms($rf,$min_max) end] - [dict get $terms($rf,$min_max) start]}]
        }
        set clock_name [get_full_name $register_clock]
        if {![info exists bank_paths($clock_name)]} {
          set bank_paths($clock_name) [lmap point [clock_points $register_clock $clock $edge max] {lindex $point 0}]
          set bank_source [lindex $bank_paths($clock_name) 0]
        }
        lappend entries [list {*}[lrange $row end-1 end] $clock_name "$port_name $rf" $terms($rf,max) $terms($rf,min)]
      }
      set register [string map {u_core/u_output/ "" /CLK ""} $clock_name]
      say [format "  %-13s %-18s %8.3f %8.3f %8.3f %8.3f" $port_name $register {*}$row]
      incr found_pins
    }

    lassign [worst_pair $entries bank_credit] spread credit high low
    say "  worst pair  late  [lindex $high 3] from [lindex $high 2]"
    say "              early [lindex $low 3] from [lindex $low 2]"
    say "              common pin [get_full_name [common_pin $bank_paths([lindex $high 2]) $bank_paths([lindex $low 2])]]"
    say "              clock source [get_full_name $bank_source]"
    say_terms {late early} [list [lindex $high 4] [lindex $low 5]]
    say [format "    %-20s %12.3f" "common-path credit" $credit]
    say [format "    %-20s %12.3f" "spread" $spread]
    check $item [expr {$spread <= $switch_spread_limit}] \
      [format "%.3f ns over %d pins, late %s, early %s, at most %.1f" \
        $spread $found_pins [lindex $high 3] [lindex $low 3] $switch_spread_limit]
  }
}

# ----------------------------------------------------------------------------
# Sensor inputs: data minus clock
# ----------------------------------------------------------------------------

proc capture_credit {clock_a clock_b} {
  global capture_paths
  return [credit_at [common_pin $capture_paths($clock_a) $capture_paths($clock_b)] PCLK_IN ^]
}

# The spread holds for the stated edge at the pins
say ""
figure sensor_spread {
  use_sensor_edge

  say "Sensor inputs, data minus clock at the capture register (ns), $sensor_edge_ns ns edges at the pins"
  say "  data from the pin to D, clock from pclk_in to CLK, high = late data - early clock, low = early data - late clock"
  say [format "  %-13s %-18s %7s %7s %7s %7s %7s %7s %7s %7s" \
    pin register rise_lt rise_er fall_lt fall_er clk_lt clk_er high low]
  array unset capture_paths
  set entries {}
  foreach port_name $sensor_ports {
    set port [get_ports $port_name]
    set ends [capture_pins $port_name]
    if {[llength $ends] == 0} {
      error "no capture register behind $port_name"
    }
    foreach data_pin $ends {
      set register_clock [clock_pin $data_pin]
      set clock_name [get_full_name $register_clock]
      foreach min_max {max min} {
        set clock_terms($min_max) [path_terms [clock_points $register_clock PCLK_IN ^ $min_max] $min_max]
        set clock_delay($min_max) [expr {[dict get $clock_terms($min_max) end] - [edge_time PCLK_IN ^]}]
        foreach rf {rise fall} {
          set data_terms($rf,$min_max) [path_terms [data_points [path_end -${rf}_from $port -to $data_pin -path_delay $min_max]] $min_max]
          set data_delay($rf,$min_max) [expr {[dict get $data_terms($rf,$min_max) end] - [dict get $data_terms($rf,$min_max) start]}]
        }
      }
      set capture_paths($clock_name) [lmap point [clock_points $register_clock PCLK_IN ^ max] {lindex $point 0}]
      set highs {}
      set lows {}
      foreach rf {rise fall} {
        set high [expr {$data_delay($rf,max) - $clock_delay(min)}]
        set low  [expr {$data_delay($rf,min) - $clock_delay(max)}]
        lappend highs $high
        lappend lows $low
        lappend entries [list $high $low $clock_name "$port_name $rf" \
          [list $data_terms($rf,max) $clock_terms(min)] [list $data_terms($rf,min) $clock_terms(max)]]
      }
      set register [string map {u_core/u_capture/ "" /CLK ""} $clock_name]
      say [format "  %-13s %-18s %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f" \
        $port_name $register $data_delay(rise,max) $data_delay(rise,min) $data_delay(fall,max) $data_delay(fall,min) \
        $clock_delay(max) $clock_delay(min) [tcl::mathfunc::max {*}$highs] [tcl::mathfunc::min {*}$lows]]
    }
  }

  lassign [worst_pair $entries capture_credit] spread credit high low
  say "  worst pair  high [lindex $high 3] into [lindex $high 2]"
  say "              low  [lindex $low 3] into [lindex $low 2]"
  say "              common pin [get_full_name [common_pin $capture_paths([lindex $high 2]) $capture_paths([lindex $low 2])]]"
  say_terms {"high data" "high clock" "low data" "low clock"} [concat [lindex $high 4] [lindex $low 5]]
  say [format "    %-20s %12.3f" "common-path credit" $credit]
  say [format "    %-20s %12.3f" "spread" $spread]
  check sensor_spread [expr {$spread <= $sensor_spread_limit}] \
    [format "%.3f ns, high %s, low %s, at most %.1f" $spread [lindex $high 3] [lindex $low 3] $sensor_spread_limit]
}

# ----------------------------------------------------------------------------
# OCLK duty cycle
# ----------------------------------------------------------------------------

say ""
say "OCLK duty cycle: delay of each edge from its ideal time, late and early arrivals (ns)"
say [format "  %-30s %-10s %8s %8s %8s %8s %7s" point clock rise fall fall-rise high duty]
figure oclk_duty {
  set period    [expr {[[get_clocks OCLK] period] * 1e9}]
  set tolerance [oclk_high_tolerance $period]
  set shortest  [expr {$oclk_high_share * $period - $tolerance}]
  set longest   [expr {$oclk_high_share * $period + $tolerance}]
  foreach {label pin clock} [list \
      "core_clk pad output" [get_pins [plain_name [pad_for core_clk]]/p2c] CORE_CLK \
      "OCLK_DIV source" [get_pins u_core/u_output/u_div_or/u_or/X] OCLK_DIV \
      "oclk pin" [sta::get_port_pin [get_ports oclk]] OCLK] {
    set clock_period [expr {[[get_clocks $clock] period] * 1e9}]
    foreach min_max {max min} {
      set rise [lindex [clock_arrival $pin $clock ^ $min_max] 1]
      set fall [lindex [clock_arrival $pin $clock v $min_max] 1]
      if {$rise eq "" || $fall eq ""} {
        error "no $clock arrival at [get_full_name $pin]"
      }
      set rise_delay [expr {$rise - [edge_time $clock ^]}]
      set fall_delay [expr {$fall - [edge_time $clock v]}]
      set high [expr {$fall - $rise}]
      say [format "  %-30s %-10s %8.3f %8.3f %8.3f %8.3f %6.2f%%" "$label ($min_max)" $clock \
        $rise_delay $fall_delay [expr {$fall_delay - $rise_delay}] $high [expr {100.0 * $high / $clock_period}]]
      if {$clock eq "OCLK"} {
        set high_time($min_max) $high
      }
    }
  }
  set within 1
  foreach min_max {max min} {
    set duty($min_max) [expr {100.0 * $high_time($min_max) / $period}]
    if {$high_time($min_max) < $shortest || $high_time($min_max) > $longest} {
      set within 0
    }
  }
  say [format "  OCLK at the oclk pin, period %.3f ns, high time %.4f to %.4f ns allowed (%.4f +- %.2f)" \
    $period $shortest $longest [expr {$oclk_high_share * $period}] $tolerance]
  check oclk_duty $within [format "%.2f%% (late edges) and %.2f%% (early edges), %.2f%% to %.2f%%" \
    $duty(max) $duty(min) [expr {100.0 * $shortest / $period}] [expr {100.0 * $longest / $period}]]
}

say ""
finish
