# ============================================================================
# clock_image.tcl : clock cells and register arrivals for a picture
# ============================================================================

# CORE_CLK registers are binned by their arrival at the first corner loaded,
# in steps of clock_bin ns from the earliest.
source flow/open.tcl

set stage [setting IMAGE_STAGE 8_final]
set ::clock_tree_built 1
open_checkpoint $stage
if {[file exists $build_dir/$stage.spef]} {
  read_spef $build_dir/$stage.spef
} else {
  estimate_parasitics -placement
}
# Timing is updated before arrivals are read from pins
report_worst_slack -max
set clock_bin 0.15

set out_dir $build_dir/images
file mkdir $out_dir
set block  [ord::get_db_block]
set handle [open $out_dir/${stage}_clock.boxes w]

proc write_box {handle kind box} {
  puts $handle [format "%s %d %d %d %d" $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

write_box $handle die  [$block getDieArea]
write_box $handle core [$block getCoreArea]

set arrivals {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    write_box $handle macro [$inst getBBox]
    continue
  }
  set name [$master getName]
  if {$name eq $clock_gate_cell} {
    write_box $handle gate [$inst getBBox]
  } elseif {[$master isSequential]} {
    set pin [get_pins -quiet "[plain_name $inst]/CLK"]
    if {[llength $pin] && [get_property $pin is_clock]} {
      set names [lmap clock [get_property $pin clocks] {get_property $clock name}]
      if {$names eq "CORE_CLK"} {
        lappend arrivals [list $inst [get_property $pin arrival_max_rise]]
      }
    }
  } elseif {[string match sg13g2_buf_* $name]} {
    set net [[$inst findITerm X] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      write_box $handle buffer [$inst getBBox]
    }
  }
}

# Spare groups, and the PCLK_IN capture tree drawn as its spine with the
# buffers and registers enlarged
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    write_box $handle spare [$inst getBBox]
  }
}
set margin [um 6]
set capture_points {}
foreach inst [concat [find_insts clock_capture_*] [find_insts */u_capture/sen_*_q*_reg]] {
  set box [$inst getBBox]
  puts $handle [format "capture %d %d %d %d" [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  lappend capture_points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $capture_points]} {
  set xs [lmap point $capture_points {lindex $point 0}]
  set ys [lmap point $capture_points {lindex $point 1}]
  set spine_x [tcl::mathfunc::max {*}$xs]
  set half [um 1.5]
  puts $handle [format "capture %d %d %d %d" [expr {$spine_x - $half}] [tcl::mathfunc::min {*}$ys] \
    [expr {$spine_x + $half}] [tcl::mathfunc::max {*}$ys]]
}

set earliest [tcl::mathfunc::min {*}[lmap item $arrivals {lindex $item 1}]]
foreach item $arrivals {
  lassign $item inst arrival
  set bin [expr {min(5, int(($arrival - $earliest) / $clock_bin))}]
  write_box $handle arrival_$bin [$inst getBBox]
}
close $handle
puts [format "Clock picture: %d registers, earliest %.3f ns, bins of %.2f ns" \
  [llength $arrivals] $earliest $clock_bin]
