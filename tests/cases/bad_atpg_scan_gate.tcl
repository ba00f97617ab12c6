# ============================================================================
# bad_atpg_scan_gate.tcl : scan output gate of chain 2 on a functional net
# ============================================================================

# Bad input for make patterns and make pattern-sim, sourced on the linked
# netlist before the pattern scripts read it. The test-mode gate ahead of
# the scan_out[2] pad takes a capture register's output in place of
# test_mode, so in shift it no longer passes the chain's last register and
# both chain traces must refuse it.
#   make patterns PATTERNS_EDIT=tests/cases/bad_atpg_scan_gate.tcl PATTERNS_DIR=build/patterns_bad
#   make pattern-sim SIM_NETLIST=build/patterns_bad/edited.v SIM_DIR=build/sim_bad
# On release 2.3's first netlist, at the clock-tree stage, they printed
#   chains: chain 2 breaks after u_core/u_linebuf/u_fused3/rdata[58]_reg: no scan input or scan-out pad follows
#   pattern_sim: FAIL: chain scan_out[2]: shift path through sg13g2_and2_1 g_scan[2].u_gate/u_and, not gated by test_mode
# and both stopped with exit 2.

set gate     [find_inst {g_scan\[2\].u_gate/u_and}]
set register [find_inst {u_core/u_capture/sen_data_q\[0\]_reg}]

set select [$gate findITerm B]
$select disconnect
$select connect [[$register findITerm Q] getNet]
