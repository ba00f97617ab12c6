# ============================================================================
# mutant_14_both_reset.tcl : both_rst_n held low at every load
# ============================================================================

# The gate-level form of sign-off mutant 14 of the draw of commit 3e5f7d7
# (rtl/rmsc_core.sv, both_rst_n stuck at 0), sourced on the linked design
# before the netlist is written. both_rst_n reaches only the test-mode inputs
# of the two FIFO reset synchronizers, so the mutant changes test mode alone,
# where it holds both sides of the input FIFO in reset. Every load of the
# net is moved to a tie-low cell. The scan shift simulation must fail on it:
#   make scan-sim SIM_ODB=build/flow/8_final.odb SIM_DIR=build/sim_mutant_14 \
#     SIM_EDIT=tests/cases/mutant_14_both_reset.tcl

set block [ord::get_db_block]
set both  [$block findNet u_core/both_rst_n]
if {$both eq "NULL"} {
  error "mutant_14_both_reset: no net u_core/both_rst_n"
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] case_both_reset_tie]
set low [odb::dbNet_create $block case_both_reset_low]
[$tie findITerm L_LO] connect $low

set moved 0
foreach iterm [$both getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  $iterm disconnect
  $iterm connect $low
  incr moved
}
puts "mutant_14_both_reset: $moved loads of u_core/both_rst_n tied low"
