# ============================================================================
# report_timing.tcl : worst paths by class at the slow corner
# ============================================================================

proc report_path_class {title args} {
  puts ""
  puts [string repeat = 78]
  puts $title
  puts [string repeat = 78]
  report_checks -corner slow -path_delay max -group_path_count 5 -sort_by_slack \
    -format end -digits 3 {*}$args
  report_checks -corner slow -path_delay max -group_path_count 1 -sort_by_slack \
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
  report_path_class "PCLK_IN to CORE_CLK" -from [get_clocks PCLK_IN] -to [get_clocks CORE_CLK]
  report_path_class "CORE_CLK to PCLK_IN" -from [get_clocks CORE_CLK] -to [get_clocks PCLK_IN]
  report_path_class "CORE_CLK to OCLK_Q" -from [get_clocks CORE_CLK] -to [get_clocks OCLK_Q]

  puts ""
  puts [string repeat = 78]
  puts "Hold, fast corner"
  puts [string repeat = 78]
  report_checks -corner fast -path_delay min -group_path_count 5 -sort_by_slack -format end -digits 3
}
