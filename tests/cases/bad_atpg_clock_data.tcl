# ============================================================================
# bad_atpg_clock_data.tcl : capture register loading its own clock
# ============================================================================

# Bad input for make patterns, sourced on the linked netlist before the
# pattern scripts read it. The register's D moves to the net on its CLK pin,
# which the test view holds low only at the strobe, so the view must stop.
#   make patterns PATTERNS_EDIT=tests/cases/bad_atpg_clock_data.tcl PATTERNS_DIR=build/patterns_bad
# On release 2.1's netlist the chain trace passed and the view printed
#   view: a register captures clock net clknet_2_1_0_pclk_p2c_regs
# and make stopped with exit 2.

set register [find_inst {u_core/u_capture/flush_left\[0\]_reg}]
set clock_net [[$register findITerm CLK] getNet]

set data [$register findITerm D]
$data disconnect
$data connect $clock_net
