# ============================================================================
# report_timing.tcl : worst paths by class at the first corner loaded
# ============================================================================

proc report_path_class {title args} {
  set corner [lindex $::corners 0]
  puts ""
  puts [string repeat = 78]
  puts $title
  puts [string repeat = 78]
  report_checks -corner $corner -path_delay max -group_path_count 5 -sort_by_slack \
    -format end -digits 3 {*}$args
  report_checks -corner $corner -path_delay max -group_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 {*}$args
}

proc report_timing_classes {} {
  set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
  set flops  {}
  foreach cell [all_registers -edge_triggered] {
    if {![string match RM_IHPSG13_* [get_property $cell ref_name]]} {
      lappend flops $cell
    }
  }
  set read_pins [get_pins -of $macros -filter "direction == output"]

  puts [string repeat = 78]
  puts "Summary, all corners"
  puts [string repeat = 78]
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3

  report_path_class "reg2reg" \
    -from [get_pins -of $flops -filter "is_clock"] -to [get_pins -of $flops -filter "direction == input"]
  report_path_class "SRAM read, A_DOUT to rdata registers" -through $read_pins
  report_path_class "SRAM address, data and enables" -to [get_pins -of $macros -filter "direction == input"]
  report_path_class "in2reg" -from [all_inputs]
  report_path_class "reg2out" -to [all_outputs]

  # OCLK stays ideal until the tree is built, while the data beside it pays
  # the 30 mA pad. The serializer port paths are reported once more with the
  # oclk pad's own delay at the slow corner as OCLK's source latency.
  set oclk_pad  [plain_name [pad_for oclk]]
  set oclk_edge [get_timing_edges -from [get_pins $oclk_pad/c2p] -to [get_pins $oclk_pad/pad]]
  set pad_rise  [get_property $oclk_edge delay_max_rise]
  set pad_fall  [get_property $oclk_edge delay_max_fall]
  set_clock_latency -source -rise $pad_rise [get_clocks OCLK]
  set_clock_latency -source -fall $pad_fall [get_clocks OCLK]
  report_path_class [format "reg2out, serializer port, OCLK delayed by its pad (rise %.3f, fall %.3f ns)" \
    $pad_rise $pad_fall] -to [get_ports {ser_data* ser_lv ser_fv}]
  unset_clock_latency -source [get_clocks OCLK]
  report_path_class "PCLK_IN to CORE_CLK" -from [get_clocks PCLK_IN] -to [get_clocks CORE_CLK]
  report_path_class "CORE_CLK to PCLK_IN" -from [get_clocks CORE_CLK] -to [get_clocks PCLK_IN]
  report_path_class "CORE_CLK to OCLK_Q" -from [get_clocks CORE_CLK] -to [get_clocks OCLK_Q]

  puts ""
  puts [string repeat = 78]
  puts "Hold, [lindex $::corners end] corner"
  puts [string repeat = 78]
  report_checks -corner [lindex $::corners end] -path_delay min -group_path_count 5 -sort_by_slack -format end -digits 3
}
