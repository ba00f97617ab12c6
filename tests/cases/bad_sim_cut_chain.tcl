# ============================================================================
# bad_sim_cut_chain.tcl : scan chain 4 cut at one capture register
# ============================================================================

# Bad input for scripts/scan_shift.py, sourced on the linked design before
# the netlist is written. The register's SCD is tied low, so every register
# after it on chain 4 shifts zeros. Checked on a copy of the placed database
# with
#   make scan-sim SIM_ODB=build/sim_dev/flow/5_place.odb \
#     SIM_CHAINS=build/sim_dev/flow/reports/5_scan_chains.txt \
#     SIM_DIR=build/sim_dev/bad SIM_EDIT=tests/cases/bad_sim_cut_chain.tcl
# which passed chains 0 to 3 and printed
#   4      pclk_in        180     none     3676     1851        0  FAIL
#   scan_shift: FAIL
# and exited 1.

set block    [ord::get_db_block]
set register [find_inst {u_core/u_capture/fifo_word\[3\]\[7\]_reg}]

set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] case_cut_tie]
set net [odb::dbNet_create $block case_cut_low]
[$tie findITerm L_LO] connect $net

set scan_data [$register findITerm SCD]
$scan_data disconnect
$scan_data connect $net
