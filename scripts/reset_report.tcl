# ============================================================================
# reset_report.tcl : core reset release tree, arrival and slack
# ============================================================================

source flow/open.tcl
source flow/reset_net.tcl

set odb_file   [setting CHECK_ODB $build_dir/8_final.odb]
set spef_file  [setting CHECK_SPEF ""]
set report_dir [setting CHECK_DIR build/checks]

if {[llength $corners] != 1} {
  error "one corner per session: set CORNERS to slow or fast"
}
foreach file [list $odb_file $spef_file] {
  if {$file ne "" && ![file exists $file]} {
    error "$file is missing"
  }
}
set corner $corners
file mkdir $report_dir
set report [open $report_dir/reset_report_$corner.txt w]

proc say {text} {
  global report
  puts $text
  puts $report $text
}

# ----------------------------------------------------------------------------
# Design, constraints and parasitics
# ----------------------------------------------------------------------------

read_views
read_db $odb_file
set root_fanout [llength [[[[pad_for core_clk] findITerm p2c] getNet] getITerms]]
set ::clock_tree_built [expr {$root_fanout <= 20}]
read_sdc $func_sdc
source $platform_dir/setRC.tcl
source flow/layer_rc.tcl
if {$spef_file ne ""} {
  read_spef $spef_file
  set parasitics "SPEF $spef_file"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
say "reset_report on $odb_file, corner $corner"
say "parasitics $parasitics, clocks [expr {$::clock_tree_built ? "propagated" : "ideal (no tree)"}], functional mode"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

set register [find_inst $reset_sync_register]
set release_net [reset_release_net $register]
set mux [net_driver $release_net]
lassign [buffered_loads $release_net] sinks buffers depth
set masters [dict create]
foreach buffer $buffers {
  dict incr masters [[$buffer getMaster] getName]
}
say [format "release net %s, driven by %s (%s)" [$release_net getName] [plain_name $mux] [[$mux getMaster] getName]]
say [format "loads %d, asynchronous %d, buffers %d, depth %d" [llength $sinks] [async_count $sinks] \
  [llength $buffers] $depth]
dict for {master count} $masters {
  say [format "  %-22s %5d" $master $count]
}

# ----------------------------------------------------------------------------
# Arrival and slack
# ----------------------------------------------------------------------------

sta::find_requireds
set register_name [plain_name $register]
set mux_output [get_pins "[plain_name $mux]/[[[output_iterm $mux] getMTerm] getName]"]
set clock_arrival [get_property [get_pins $register_name/CLK] arrival_max_rise]
set q_arrival     [get_property [get_pins $register_name/Q] arrival_max_rise]
set mux_arrival   [get_property $mux_output arrival_max_rise]

set latest 0.0
set earliest 1e9
set recovery 1e9
set removal 1e9
foreach iterm $sinks {
  set pin [get_pins "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin [get_full_name $pin]
  }
  set earliest [expr {min($earliest, [get_property $pin arrival_min_rise])}]
  set slack [get_property $pin slack_max_rise]
  if {$slack < $recovery} {
    set recovery $slack
    set recovery_pin [get_full_name $pin]
  }
  set slack [get_property $pin slack_min_rise]
  if {$slack < $removal} {
    set removal $slack
    set removal_pin [get_full_name $pin]
  }
}

say [format "synchronizer clock pin        %7.3f ns" $clock_arrival]
say [format "synchronizer output           %7.3f ns" $q_arrival]
say [format "bypass mux output             %7.3f ns, the mux adds %.3f ns" $mux_arrival [expr {$mux_arrival - $q_arrival}]]
say [format "latest load                   %7.3f ns, %.3f ns after the mux, %s" $latest \
  [expr {$latest - $mux_arrival}] $latest_pin]
say [format "earliest load                 %7.3f ns" $earliest]
say [format "recovery, worst on the tree   %7.3f ns, %s" $recovery $recovery_pin]
say [format "removal, worst on the tree    %7.3f ns, %s" $removal $removal_pin]

# Every asynchronous pin of the chip, for comparison
foreach min_max {max min} check {recovery removal} {
  set path [lindex [find_timing_paths -path_delay $min_max -path_group asynchronous -group_path_count 1] 0]
  if {$path eq ""} {
    say "$check, worst on the chip     none"
  } else {
    say [format "%-29s %7.3f ns, %s" "$check, worst on the chip" [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}
close $report
