# ============================================================================
# macro_inputs.tcl : setup slack at the SRAM macros' functional input pins
# ============================================================================
#
# Reports the worst setup slack of each functional input pin kind of the ten
# macros (A_ADDR, A_DIN, A_BM, A_MEN, A_WEN, A_REN) in the functional mode,
# on CHECK_ODB with the parasitics of CHECK_SPEF, at the one corner that
# CORNERS names. It reports and judges nothing. A kind without a timed path
# (the byte masks are tied) is reported as untimed.

source flow/open.tcl

set odb_file   [setting CHECK_ODB $build_dir/8_final.odb]
set spef_file  [setting CHECK_SPEF ""]
set report_dir [setting CHECK_DIR build/checks]

if {[llength $corners] != 1} {
  error "one corner per session: set CORNERS to slow or fast"
}
if {$spef_file eq ""} {
  error "give CHECK_SPEF: the slack is read with extracted parasitics only"
}
foreach file [list $odb_file $spef_file] {
  if {![file exists $file]} {
    error "$file is missing"
  }
}
set corner $corners
file mkdir $report_dir
set report [open $report_dir/macro_inputs_$corner.txt w]

proc say {text} {
  global report
  puts $text
  puts $report $text
}

read_views
read_db $odb_file
set ::clock_tree_built 1
read_sdc $func_sdc
read_spef $spef_file

say "macro_inputs: $odb_file, $spef_file, $func_sdc, corner $corner, setup"
say [format "%-8s %5s %12s  %s" kind pins "worst, ns" pin]
foreach kind {A_ADDR A_DIN A_BM A_MEN A_WEN A_REN} {
  set pins [get_pins -quiet -hierarchical */u_mem/${kind}*]
  if {[llength $pins] == 0} {
    error "no $kind pins on the macros"
  }
  set worst ""
  set worst_pin ""
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack > 1e20} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin [get_full_name $pin]
    }
  }
  if {$worst eq ""} {
    say [format "%-8s %5d %12s" $kind [llength $pins] untimed]
  } else {
    say [format "%-8s %5d %+12.3f  %s" $kind [llength $pins] $worst $worst_pin]
  }
}
close $report
