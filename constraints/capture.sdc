# ============================================================================
# capture.sdc : scan capture mode constraints
# ============================================================================

set capture_period 40.0

# The crossings keep the functional bound of the grade that SPEED_GRADE
# names, 133 unless set, as in func.sdc.
set speed_grade 133
if {[info exists ::env(SPEED_GRADE)] && $::env(SPEED_GRADE) ne ""} {
  set speed_grade $::env(SPEED_GRADE)
}
set core_period [dict get {133 7.500 117 8.503} $speed_grade]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan capture: the clock muxes pass CORE_CLK to the output registers, the
# falling-edge registers and the oclk pad, and the reset pins bypass the
# synchronizers.
set_case_analysis 1 [get_ports test_mode]

# Scan capture: every scan register takes its functional input, and every
# clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# CORE_CLK and PCLK_IN
# ----------------------------------------------------------------------------

create_clock -name CORE_CLK -period $capture_period [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks CORE_CLK]
set_clock_uncertainty -hold  0.05 [get_clocks CORE_CLK]

create_clock -name PCLK_IN -period $capture_period [get_ports pclk_in]
set_clock_uncertainty -setup 0.40 [get_clocks PCLK_IN]
set_clock_uncertainty -hold  0.05 [get_clocks PCLK_IN]

# ----------------------------------------------------------------------------
# OCLK
# ----------------------------------------------------------------------------

# In test mode the oclk pad forwards CORE_CLK through the divider's clock mux.
# OCLK_DIV and OCLK_Q do not exist in this mode.
create_generated_clock -name OCLK \
  -source [get_ports core_clk] -divide_by 1 [get_ports oclk]
set_clock_uncertainty -setup 0.50 [get_clocks OCLK]
set_clock_uncertainty -hold  0.05 [get_clocks OCLK]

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
# Tester inputs
# ----------------------------------------------------------------------------

# The tester applies every input 20 ns before the capture pulse and holds it
# 20 ns after, and the mode has no port budget. The sensor and scan inputs
# are bounded to those 20 ns, so that their paths stay timed.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {sen_data* sen_lv sen_fv scan_in*}]

# Each sensor input passes a rise delay: the AND of the pad output (A) and a
# delayed copy of it (B). A rise through A and a fall through B never reach
# the register, because the tester holds each input for a whole cycle.
set_false_path -rise_through [get_pins *rise_delay*/u_and/A]
set_false_path -fall_through [get_pins *rise_delay*/u_and/B]

# ----------------------------------------------------------------------------
# Tester strobes
# ----------------------------------------------------------------------------

# The tester strobes the outputs 15 ns into each vector, 35 ns after the
# pulse of the vector before. In test mode the output banks and the chain
# ends run on CORE_CLK, and their paths to the pins are bounded to 20 ns,
# which leaves the clock's insertion delay inside those 35 ns.
set_max_delay 20.0 -ignore_clock_latency -to [get_ports {ser_data* ser_lv ser_fv scan_out*}]

# ----------------------------------------------------------------------------
# Crossings between PCLK_IN and CORE_CLK
# ----------------------------------------------------------------------------

# One capture clock per pattern: a CORE_CLK pattern never pulses PCLK_IN and
# a PCLK_IN pattern never pulses CORE_CLK, so no crossing launches and
# captures in one pattern. The wires are those of functional mode, so they
# keep its bound of one core period, with no hold check because the clocks
# have no phase relation.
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

# In test mode the reset pins drive every register's clear directly. The
# tester holds them high through every capture pattern and pulses them only
# in the reset patterns, with both clocks stopped. They are bounded to one
# capture period and have no removal check.
set reset_inputs [get_ports {rst_n pclk_rst_n}]
set_max_delay $capture_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
