# ============================================================================
# bad_atpg_cut_chain.tcl : scan chain 1 cut at one remosaic register
# ============================================================================

# Bad input for make patterns, sourced on the linked netlist before the
# pattern scripts read it. The register's SCD is tied low, so the chain trace
# finds no scan input after the register before it and must stop there.
#   make patterns PATTERNS_EDIT=tests/cases/bad_atpg_cut_chain.tcl PATTERNS_DIR=build/patterns_bad
# On release 2.1's netlist it printed
#   chains: chain 1 breaks after u_core/u_remosaic/first_gradient_3[5]_reg: no scan input or scan-out pad follows
# and make stopped with exit 2.

set block    [ord::get_db_block]
set register [find_inst {u_core/u_remosaic/g_direction\[1\].g_samples.minus_1\[7\]_reg}]

set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] case_cut_tie]
set net [odb::dbNet_create $block case_cut_low]
[$tie findITerm L_LO] connect $net

set scan_data [$register findITerm SCD]
$scan_data disconnect
$scan_data connect $net
