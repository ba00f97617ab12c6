# ============================================================================
# mutant_14_both_reset.tcl : both_rst_n held low at the test-mode muxes
# ============================================================================

# The gate-level form of sign-off mutant 14 of the draw of commit 3e5f7d7
# (rtl/rmsc_core.sv, both_rst_n stuck at 0), sourced on the linked design
# before the netlist is written. both_rst_n reaches only the test-mode inputs
# of the two FIFO reset synchronizers, so the mutant changes test mode alone,
# where it holds both sides of the input FIFO in reset. Synthesis folds the
# AND into each test-mode mux, so the pclk_rst_n input of every gate that the
# pad drives, other than the synchronizers' first stages, is tied low. The
# scan shift simulation must fail on it:
#   make scan-sim SIM_ODB=build/flow/8_final.odb SIM_DIR=build/sim_mutant_14 \
#     SIM_EDIT=tests/cases/mutant_14_both_reset.tcl
# On full run 42's final database it tied one gate, the test-mode term that
# both muxes share, and printed
#   0      core_clk      1831     none     2345     1210        0  FAIL
#   4      pclk_in        181     none     3995     2003        0  FAIL
#   scan_shift: FAIL
# with chains 1 to 3 passing, and exited 2.

set block [ord::get_db_block]
set pin   [[pad_for pclk_rst_n] findITerm p2c]
set net   [$pin getNet]

set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] case_both_reset_tie]
set low [odb::dbNet_create $block case_both_reset_low]
[$tie findITerm L_LO] connect $low

set moved {}
foreach iterm [$net getITerms] {
  set inst   [$iterm getInst]
  set master [$inst getMaster]
  if {[$iterm isOutputSignal] || [$master isSequential] || [$master getType] ne "CORE"
      || [string match "*antenna*" [$master getName]]} {
    continue
  }
  lappend moved "[$inst getName]/[[$iterm getMTerm] getName]"
  $iterm disconnect
  $iterm connect $low
}
if {[llength $moved] == 0} {
  error "mutant_14_both_reset: no gate takes pclk_rst_n besides the synchronizers"
}
puts "mutant_14_both_reset: tied low [join $moved {, }]"
