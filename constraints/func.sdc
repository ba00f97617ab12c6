# ============================================================================
# func.sdc : functional mode constraints
# ============================================================================

# Speed grade 133 (133.33 MHz) unless SPEED_GRADE names the 117.6 MHz grade.
# Every functional clock scales together, so OCLK follows CORE_CLK.
set speed_grade 133
if {[info exists ::env(SPEED_GRADE)] && $::env(SPEED_GRADE) ne ""} {
  set speed_grade $::env(SPEED_GRADE)
}
set core_period [dict get {133 7.500 117 8.503} $speed_grade]
set pclk_period [dict get {133 11.880 117 13.468} $speed_grade]

set divider     u_core/u_output

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: the clock muxes pass the divided clocks and the reset
# synchronizers drive the resets.
set_case_analysis 0 [get_ports test_mode]

# Functional mode: clock gates and scan registers take their functional inputs.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# CORE_CLK
# ----------------------------------------------------------------------------

create_clock -name CORE_CLK -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks CORE_CLK]
set_clock_uncertainty -hold  0.05 [get_clocks CORE_CLK]

# ----------------------------------------------------------------------------
# PCLK_IN
# ----------------------------------------------------------------------------

create_clock -name PCLK_IN -period $pclk_period [get_ports pclk_in]
set_clock_uncertainty -setup 0.40 [get_clocks PCLK_IN]
set_clock_uncertainty -hold  0.05 [get_clocks PCLK_IN]

# ----------------------------------------------------------------------------
# OCLK_DIV, OCLK_Q and OCLK
# ----------------------------------------------------------------------------

# OCLK_DIV is div_rise_a OR div_fall_a: high from CORE_CLK edge 1 to edge 4.
# It is defined on the OR gate after the divider registers, never on a
# register output, because the tree builder fails on a clock defined there.
create_generated_clock -name OCLK_DIV \
  -source [get_ports core_clk] -edges {1 4 7} \
  [get_pins $divider/u_div_or/u_or/X]

# OCLK_Q is div_fall_a OR div_rise_b: OCLK_DIV half a core cycle later. It
# clocks the serializer output banks, so that every port path has one launch
# and one capture edge.
create_generated_clock -name OCLK_Q \
  -source [get_ports core_clk] -edges {2 5 8} \
  [get_pins $divider/u_q_or/u_or/X]

# OCLK is OCLK_DIV forwarded through its clock mux and pad to the port.
create_generated_clock -name OCLK \
  -source [get_pins $divider/u_div_or/u_or/X] -master_clock OCLK_DIV \
  -divide_by 1 [get_ports oclk]

foreach clock {OCLK_DIV OCLK_Q OCLK} {
  set_clock_uncertainty -setup 0.50 [get_clocks $clock]
  set_clock_uncertainty -hold  0.05 [get_clocks $clock]
}

# The falling bank samples ddr_next on the CORE_CLK edge at which OCLK_Q
# falls, and ddr_next never loads on that edge (an assertion in rmsc_output
# checks it in every bench run). The same-edge hold check therefore guards no
# data transition, and the next load comes one CORE_CLK period later.
set_false_path -hold \
  -from [get_cells $divider/ddr_next*_reg] -to [get_cells $divider/fall_bank*_reg]

# ----------------------------------------------------------------------------
# Clock tree and derates
# ----------------------------------------------------------------------------

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# ----------------------------------------------------------------------------
# Sensor port
# ----------------------------------------------------------------------------

# Data is valid from 3.0 ns before to 3.0 ns after the PCLK_IN rising edge at
# the pins. Both port windows are stated at the pins, so their delays count
# from the clock at its own port and take no reference register.
set sensor_inputs [get_ports {sen_data* sen_lv sen_fv}]
set_input_delay -clock PCLK_IN -max [expr {$pclk_period - 3.0}] $sensor_inputs
set_input_delay -clock PCLK_IN -min 3.0                         $sensor_inputs

# Each sensor input passes a rise delay: the AND of the pad output (A) and a
# delayed copy of it (B). The output rises when B follows A up and falls when
# A falls ahead of B, because a sensor word lasts far longer than the delay.
# A rise through A and a fall through B never reach the register, and timed
# they would put the delay on the falling edge and take it off the rising one.
set_false_path -rise_through [get_pins *rise_delay*/u_and/A]
set_false_path -fall_through [get_pins *rise_delay*/u_and/B]

# ----------------------------------------------------------------------------
# Serializer port
# ----------------------------------------------------------------------------

# Data is valid from 3.5 ns before to 2.0 ns after each OCLK edge at the pins.
set serializer_outputs [get_ports {ser_data* ser_lv ser_fv}]
set_output_delay -clock OCLK -max  3.5                        $serializer_outputs
set_output_delay -clock OCLK -min -2.0                        $serializer_outputs
set_output_delay -clock OCLK -max  3.5 -clock_fall -add_delay $serializer_outputs
set_output_delay -clock OCLK -min -2.0 -clock_fall -add_delay $serializer_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# No tester drives the scan inputs in functional mode. They are bounded to one
# CORE_CLK period so that their paths stay timed without a port budget.
set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_in*]

# test_mode holds each scan output at 0 through its gate in this mode, so
# they have no path to bound.

# ----------------------------------------------------------------------------
# Crossings between PCLK_IN and CORE_CLK
# ----------------------------------------------------------------------------

# The input FIFO crosses its Gray pointers through two-register synchronizers,
# and its data words are read only once the synchronized pointer shows them.
# Each crossing is bounded to one CORE_CLK period of wire and logic, and has
# no hold check because the clocks have no phase relation.
set_max_delay $core_period -ignore_clock_latency \
  -from [get_clocks PCLK_IN] -to [get_clocks CORE_CLK]
set_false_path -hold -from [get_clocks PCLK_IN] -to [get_clocks CORE_CLK]

# Read pointer and reset cross-clear into the PCLK_IN domain, as above.
set_max_delay $core_period -ignore_clock_latency \
  -from [get_clocks CORE_CLK] -to [get_clocks PCLK_IN]
set_false_path -hold -from [get_clocks CORE_CLK] -to [get_clocks PCLK_IN]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n asserts asynchronously and releases through synchronizers in each
# domain, and pclk_rst_n enters a synchronizer in each domain as data, so
# both are bounded like a crossing and have no removal or hold check.
set reset_inputs [get_ports {rst_n pclk_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------------
# Memory test port
# ----------------------------------------------------------------------------

# The macros' Liberty has no check on A_BIST_EN, while their model switches
# clock, enables, address and data on it. The collar register at the pin
# changes it only with the macro idle for one cycle before and after the
# edge, so the pin must settle within that idle cycle. Half a CORE_CLK period
# from the register's clock pin bounds it well inside the cycle.
set_max_delay [expr {$core_period / 2}] -ignore_clock_latency \
  -from [get_cells *u_collar/port_q_reg] -to [get_pins *u_mem/A_BIST_EN]
