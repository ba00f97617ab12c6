# ============================================================================
# shift.sdc : scan shift mode constraints
# ============================================================================

set shift_period 40.0

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift: the clock muxes pass CORE_CLK to the output registers and the
# oclk pad, and the reset pins bypass the synchronizers.
set_case_analysis 1 [get_ports test_mode]

# Scan shift: every scan register takes its scan input, and every clock gate
# is open.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# CORE_CLK and PCLK_IN
# ----------------------------------------------------------------------------

create_clock -name CORE_CLK -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks CORE_CLK]
set_clock_uncertainty -hold  0.05 [get_clocks CORE_CLK]

create_clock -name PCLK_IN -period $shift_period [get_ports pclk_in]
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
# Scan ports
# ----------------------------------------------------------------------------

# Chains 0 to 3 shift on CORE_CLK and chain 4 on PCLK_IN
set core_scan_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set pclk_scan_in   [get_ports {scan_in[4]}]
set pclk_scan_out  [get_ports {scan_out[4]}]

set_input_delay  -clock CORE_CLK -max 20.0 $core_scan_in
set_input_delay  -clock CORE_CLK -min  5.0 $core_scan_in
set_input_delay  -clock PCLK_IN  -max 20.0 $pclk_scan_in
set_input_delay  -clock PCLK_IN  -min  5.0 $pclk_scan_in

set_output_delay -clock CORE_CLK -max 20.0 $core_scan_out
set_output_delay -clock CORE_CLK -min -2.0 $core_scan_out
set_output_delay -clock PCLK_IN  -max 20.0 $pclk_scan_out
set_output_delay -clock PCLK_IN  -min -2.0 $pclk_scan_out

# ----------------------------------------------------------------------------
# Functional ports during shift
# ----------------------------------------------------------------------------

# The sensor pins reach only the capture registers' data inputs, which the
# scan enable ignores, and have no budget in this mode. They are bounded to
# one shift period so that their paths stay timed.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports {sen_data* sen_lv sen_fv}]

# The serializer pins follow the output banks as they shift and nothing
# strobes them. They are bounded to one shift period like the sensor pins.
set_max_delay $shift_period -ignore_clock_latency -to [get_ports {ser_data* ser_lv ser_fv}]

# ----------------------------------------------------------------------------
# Crossings between PCLK_IN and CORE_CLK
# ----------------------------------------------------------------------------

# No chain mixes the two domains, so the functional crossings of the input
# FIFO are the only paths between them. Each is bounded to one shift period,
# with no hold check because the clocks have no phase relation.
set_max_delay $shift_period -ignore_clock_latency \
  -from [get_clocks PCLK_IN] -to [get_clocks CORE_CLK]
set_false_path -hold -from [get_clocks PCLK_IN] -to [get_clocks CORE_CLK]

# Read pointer and reset cross-clear into the PCLK_IN domain, as above.
set_max_delay $shift_period -ignore_clock_latency \
  -from [get_clocks CORE_CLK] -to [get_clocks PCLK_IN]
set_false_path -hold -from [get_clocks CORE_CLK] -to [get_clocks PCLK_IN]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The reset pins drive every register's clear directly in test mode and are
# held static by the tester while it shifts. They are bounded to one shift
# period and have no removal check.
set reset_inputs [get_ports {rst_n pclk_rst_n}]
set_max_delay $shift_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
