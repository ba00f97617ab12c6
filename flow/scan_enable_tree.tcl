# ============================================================================
# scan_enable_tree.tcl : scan enable buffer tree
# ============================================================================

# Uses the clustering procs of reset_tree.tcl, which is sourced first

set scan_tree_corner [lindex $::corners 0]

# Latest and earliest arrival from the port over the loads. The ports are
# held by case analysis in every mode, so each is freed here and the
# constraints are read again once the trees stand.
proc port_arrivals {port sinks} {
  unset_case_analysis [get_ports $port]
  estimate_parasitics -placement
  set latest -1e30
  set earliest 1e30
  foreach iterm $sinks {
    set pin [get_pins "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"]
    set latest   [expr {max($latest, [get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    set earliest [expr {min($earliest, [get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
  }
  return [list $latest $earliest]
}

proc tree_figures {label port net} {
  global scan_tree_corner scan_tree_figures
  lassign [buffered_loads $net] sinks buffers depth
  lassign [port_arrivals $port $sinks] latest earliest
  set line [format "%-9s %-6s %5d loads  %5d buffers  %2d deep  latest %7.3f ns  earliest %6.3f ns (%s)" \
    $port $label [llength $sinks] [llength $buffers] $depth $latest $earliest $scan_tree_corner]
  puts "Scan enable tree: $line"
  lappend scan_tree_figures $line
  return [list $sinks $buffers]
}

set scan_tree_figures {}
foreach port $scan_tree_ports {
  set pad_output [[pad_for $port] findITerm p2c]
  set port_net [$pad_output getNet]
  set name [string map {[ _ ] {}} $port]

  # ----------------------------------------------------------------------------
  # Repair buffers off the net
  # ----------------------------------------------------------------------------

  lassign [tree_figures before $port $port_net] sinks buffers
  foreach buffer $buffers {
    if {[$buffer isDoNotTouch]} {
      error "scan enable tree: [plain_name $buffer] is dont_touch"
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
  }
  foreach buffer $buffers {
    set net [[output_iterm $buffer] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }

  # ----------------------------------------------------------------------------
  # Levels from the loads up
  # ----------------------------------------------------------------------------

  set nodes [lmap iterm $sinks {list $iterm {*}[pin_point $iterm]}]
  set level 0
  set made 0
  while {[llength $nodes] > $scan_tree_fanout} {
    set master [lindex $scan_tree_buffers [expr {min($level, [llength $scan_tree_buffers] - 1)}]]
    set groups [location_groups $nodes $scan_tree_fanout]
    set nodes [lmap group $groups {group_buffer "${name}_tree_${level}_[incr made]" $master $group}]
    puts [format "Scan enable tree %s level %d: %d %s" $port $level [llength $groups] $master]
    incr level
  }

  # Root at the core edge in front of the pad pin; legalization moves it
  # into the nearest free row.
  set root_input [lindex [group_buffer ${name}_tree_root $scan_tree_root_buffer $nodes] 0]
  $root_input connect $port_net
  set root [$root_input getInst]
  set core [$block getCoreArea]
  lassign [pin_point $pad_output] pad_x pad_y
  set width [[$root getMaster] getWidth]
  set height [[$root getMaster] getHeight]
  set x [expr {min(max([um $pad_x] - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max([um $pad_y] - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  $root setLocation $x $y
  puts [format "Scan enable tree: %s, %d buffers in %d levels, root %s driving %d" $port [incr made] \
    [incr level] $scan_tree_root_buffer [llength $nodes]]

  tree_figures after $port $port_net
}

read_flow_sdc $func_sdc

file mkdir $build_dir/reports
set report [open $build_dir/reports/6_scan_enable_tree.txt w]
puts $report "Scan enable tree, placement parasitics before legalization"
foreach line $scan_tree_figures {
  puts $report $line
}
close $report
