# ============================================================================
# bad_sim_lv_reset.tcl : ser_lv rising-bank register without reset
# ============================================================================

# Bad input for scripts/reset_x.py, sourced on the linked design before the
# netlist is written. RESET_B of the ser_lv bit of the rising bank is tied
# high, so that register keeps its X through reset. Checked on a copy of the
# placed database with
#   make reset-sim SIM_ODB=build/sim_dev/flow/5_place.odb \
#     SIM_DIR=build/sim_dev/bad SIM_EDIT=tests/cases/bad_sim_lv_reset.tcl
# which printed
#   ser_lv          183.014          1    51.000    51.000       no      0  FAIL
#   reset_x: FAIL
# and exited 1. ser_lv stays X from the check at 51 ns to the first OCLK_Q
# edge after release.

set block    [ord::get_db_block]
set register [find_inst {u_core/u_output/rise_bank\[12\]_reg}]

set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] case_reset_tie]
set net [odb::dbNet_create $block case_reset_high]
[$tie findITerm L_HI] connect $net

set reset [$register findITerm RESET_B]
$reset disconnect
$reset connect $net
