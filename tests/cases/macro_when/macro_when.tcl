# ============================================================================
# macro_when.tcl : macro access power from independent when duties
# ============================================================================

# The Liberty gives a macro's access energy on A_CLK under conditions such as
# A_MEN & !A_WEN & A_REN. The power check weighs each condition by the
# product of the pins' duties, taken as independent, where an access needs
# the joint rate: with A_REN high only while A_MEN is, the product falls
# short by the factor P(A_MEN). This case puts one instance's sign-off
# activities on a lone 512x64 macro and sets the tool's answer beside both.
# scripts/macro_access.py runs it with --signoff; by hand:
#   MACRO_WHEN_ACTIVITY=SIGNOFF/activity/activity.tcl MACRO_WHEN_POWER=SIGNOFF/power/instances.tsv \
#   MACRO_WHEN_ACCESS=macro_access.tsv MACRO_WHEN_SPAN_NS=812534.895 \
#     sta -no_init -exit tests/cases/macro_when/macro_when.tcl

proc fail {text} {
  puts "macro_when: FAIL: $text"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

proc readable {path what} {
  if {![file readable $path]} {
    fail "$what $path is missing"
  }
  return $path
}

set here     [file dirname [file normalize [info script]]]
set kit_lib  [file join [setting PDK_ROOT /opt/pdk] ihp-sg13g2 libs.ref sg13g2_sram lib \
                RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib]
set lib      [readable [setting MACRO_WHEN_LIB $kit_lib] Liberty]
set netlist  [readable [setting MACRO_WHEN_NETLIST [file join $here macro_when.v]] netlist]
set activity [readable [setting MACRO_WHEN_ACTIVITY] "activity file"]
set power    [readable [setting MACRO_WHEN_POWER] "power table"]
set access   [readable [setting MACRO_WHEN_ACCESS] "access table"]
set span_ns  [setting MACRO_WHEN_SPAN_NS]
set instance [setting MACRO_WHEN_INSTANCE u_core/u_linebuf/u_raw0/u_mem]

# A_CLK's access conditions from the Liberty
set handle [open $lib]
set text [regsub -all {/\*.*?\*/} [read $handle] " "]
close $handle
if {![regexp -indices {pin\s*\(\s*A_CLK\s*\)\s*\{} $text found]} {
  fail "no pin A_CLK in $lib"
}
set depth 0
set body ""
for {set i [lindex $found 1]} {$i < [string length $text]} {incr i} {
  set c [string index $text $i]
  if {$c eq "\{"} { incr depth }
  if {$c eq "\}"} { incr depth -1 }
  if {$depth == 0} {
    set body [string range $text [lindex $found 1] $i]
    break
  }
}
set conditions {}
foreach {group} [regexp -all -inline {internal_power\s*\(\s*\)\s*\{[^\}]*\{[^\}]*\}[^\}]*\{[^\}]*\}\s*\}} $body] {
  if {![regexp {when\s*:\s*"([^"]*)"} $group -> when]
      || ![regexp {rise_power\s*\(\s*"?scalar"?\s*\)\s*\{\s*values\s*\(\s*"?([-0-9.eE+]+)"?\s*\)} $group -> rise]
      || ![regexp {fall_power\s*\(\s*"?scalar"?\s*\)\s*\{\s*values\s*\(\s*"?([-0-9.eE+]+)"?\s*\)} $group -> fall]} {
    fail "A_CLK internal_power group not understood: [string range $group 0 80]"
  }
  set literals {}
  foreach literal [split $when "&"] {
    set literal [string trim $literal]
    if {![regexp {^(!?)(A_[A-Z]+)$} $literal -> negated pin]} {
      fail "A_CLK condition $when is not a product of pins"
    }
    lappend literals [list $pin [expr {$negated eq "!"}]]
  }
  lappend conditions [list $when $literals $rise $fall]
}
set groups [llength [regexp -all -inline {internal_power\s*\(} $body]]
if {[llength $conditions] != $groups || $groups == 0} {
  fail "[llength $conditions] of $groups A_CLK internal_power groups understood"
}

proc energy_pj {state} {
  foreach condition $::conditions {
    lassign $condition when literals rise fall
    set met 1
    foreach literal $literals {
      lassign $literal pin negated
      if {[dict get $state $pin] == $negated} { set met 0 }
    }
    if {$met} { return $rise }
  }
  fail "no A_CLK condition for $state"
}

# Activities of the instance from the sign-off's workload simulation
set prefix [string map {/ .} $instance]
set rates [dict create]
set handle [open $activity]
while {[gets $handle line] >= 0} {
  if {[regexp {^set "::so::activity\(([^)]+)\)" \{(\S+) (\S+)\}} $line -> name rate duty]} {
    set name [string map {\\ {}} $name]
    if {[string first "$prefix." $name] == 0} {
      dict set rates [string range $name [string length "$prefix."] end] [list $rate $duty]
    }
  }
}
close $handle
foreach pin {A_CLK A_MEN A_REN A_WEN} {
  if {![dict exists $rates $pin]} {
    fail "no activity of $prefix.$pin in $activity"
  }
}

# The instance's row of the sign-off power table
set signoff_w ""
set handle [open $power]
set columns [split [gets $handle] "\t"]
while {[gets $handle line] >= 0} {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq $instance} {
    set signoff_w [lindex $fields [lsearch $columns internal_w]]
  }
}
close $handle
if {$signoff_w eq ""} {
  fail "no row of $instance in $power"
}

# Counted accesses of the instance
set reads ""
set handle [open $access]
set columns [split [gets $handle] "\t"]
while {[gets $handle line] >= 0} {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq $instance} {
    set reads  [lindex $fields [lsearch $columns reads]]
    set writes [lindex $fields [lsearch $columns writes]]
    set table_mw [lindex $fields [lsearch $columns mw]]
  }
}
close $handle
if {$reads eq ""} {
  fail "no row of $instance in $access"
}

# Design
read_liberty $lib
read_verilog $netlist
link_design macro_when
set macro [get_cells u_mem]

# Rates are per second in the activity file and per time unit here
set per_unit [sta::time_ui_sta 1]

# Pins by name, since brackets in a get_pins pattern are a class
set pins [dict create]
foreach pin [get_pins u_mem/*] {
  dict set pins [string range [get_full_name $pin] [string length u_mem/] end] $pin
}

proc put_activity {name rate duty} {
  set_power_activity -pins [dict get $::pins $name] -density [expr {$rate * $::per_unit}] -duty $duty
}

proc internal_uw {} {
  return [expr {[lindex [sta::instance_power $::macro [sta::cmd_scene]] 0] * 1e6}]
}

foreach name [dict keys $pins] {
  put_activity $name 0 0
}

# A_CLK alone: the control pins hold their duties but do not toggle
lassign [dict get $rates A_CLK] clock_rate clock_duty
put_activity A_CLK $clock_rate $clock_duty
foreach pin {A_MEN A_REN A_WEN} {
  put_activity $pin 0 [lindex [dict get $rates $pin] 1]
}
set clock_uw [internal_uw]

# The four pins as the brief's instance has them
foreach pin {A_MEN A_REN A_WEN} {
  put_activity $pin {*}[dict get $rates $pin]
}
set four_uw [internal_uw]

# Every pin of the instance, as in the power check
set missing {}
foreach name [dict keys $pins] {
  if {[dict exists $rates $name]} {
    put_activity $name {*}[dict get $rates $name]
  } else {
    lappend missing $name
  }
}
set all_uw [internal_uw]

# (a) each condition's energy, averaged over both edges, times the clock's
# transitions and the product of the pins' duties
set duty [dict create]
foreach pin {A_MEN A_REN A_WEN} {
  dict set duty $pin [lindex [dict get $rates $pin] 1]
}
set product_uw 0.0
foreach condition $conditions {
  lassign $condition when literals rise fall
  set chance 1.0
  foreach literal $literals {
    lassign $literal pin negated
    set p [dict get $duty $pin]
    set chance [expr {$chance * ($negated ? 1.0 - $p : $p)}]
  }
  set product_uw [expr {$product_uw + ($rise + $fall) / 2.0 * 1e-12 * $clock_rate * $chance * 1e6}]
}

# (b) counted accesses at their own energies
set read_pj  [energy_pj {A_MEN 1 A_WEN 0 A_REN 1}]
set write_pj [energy_pj {A_MEN 1 A_WEN 1 A_REN 0}]
set joint_uw [expr {($reads * $read_pj + $writes * $write_pj) * 1e-12 / ($span_ns * 1e-9) * 1e6}]
set cycles   [expr {$span_ns * 1e-9 * $clock_rate / 2.0}]

puts [format "macro_when: instance                 %s" $instance]
puts [format "macro_when: A_CLK                    %.6g /s, duty %.4f" $clock_rate $clock_duty]
foreach pin {A_MEN A_REN A_WEN} {
  lassign [dict get $rates $pin] rate pin_duty
  puts [format "macro_when: %-24s %.6g /s, duty %.7f, high %.1f cycles" $pin $rate $pin_duty [expr {$pin_duty * $cycles}]]
}
puts [format "macro_when: counted                  %d reads, %d writes over %.3f ns" $reads $writes $span_ns]
puts [format "macro_when: tool, A_CLK alone        %10.3f uW" $clock_uw]
puts [format "macro_when: (a) duty product         %10.3f uW" $product_uw]
puts [format "macro_when: (b) counted accesses     %10.3f uW (table %.3f uW)" $joint_uw [expr {$table_mw * 1000.0}]]
puts [format "macro_when: tool, four pins          %10.3f uW" $four_uw]
puts [format "macro_when: tool, every pin          %10.3f uW" $all_uw]
puts [format "macro_when: sign-off row internal    %10.3f uW" [expr {$signoff_w * 1e6}]]
puts [string trimright "macro_when: pins without activity     [llength $missing] [lrange $missing 0 3]"]
puts [format "macro_when: (b) over the tool        %10.2f" [expr {$joint_uw / $clock_uw}]]
puts [format "macro_when: 1 / P(A_MEN)             %10.2f" [expr {1.0 / [dict get $duty A_MEN]}]]

# Verdict
set product_error [expr {abs($clock_uw - $product_uw) / $product_uw}]
set joint_error   [expr {abs($clock_uw - $joint_uw) / $joint_uw}]
set row_error     [expr {abs($all_uw - $signoff_w * 1e6) / ($signoff_w * 1e6)}]
if {$product_error < 1e-3 && $joint_error > 0.5} {
  set verdict "CONFIRMED: the tool's A_CLK power is the duty product within [format %.2g $product_error],\
    [format %.1f [expr {$joint_uw / $clock_uw}]] times below the counted accesses"
} elseif {$joint_error < 0.05} {
  set verdict "REFUTED: the tool's A_CLK power follows the counted accesses"
} else {
  set verdict "UNDECIDED: the tool's A_CLK power is neither the duty product nor the counted accesses"
}
puts "macro_when: verdict $verdict"
puts [format "macro_when: every pin against the sign-off row %+.3f%%" [expr {100.0 * ($all_uw / ($signoff_w * 1e6) - 1.0)}]]
