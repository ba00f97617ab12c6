# ============================================================================
# bad_place_scan_gate.tcl : chain 4 bypasses its test-mode gate
# ============================================================================

# Bad input for scripts/check_placement.tcl. The buffer of scan_out[4] is
# fed from the chain's last register directly, past the test-mode gate, as
# the stitch did before the gates were built. Checked with
#   BUILD_DIR=build/flow CASE_DIR=build/place_dev openroad -no_init -exit -threads 4 tests/cases/bad_place_scan_gate.tcl
#   CHECK_ODB=build/place_dev/bad_place_scan_gate.odb openroad -no_init -exit -threads 4 scripts/check_placement.tcl
# on the placed database of the first trial of release 2.3 the check printed
#   FAIL  scan_out_gates         no test-mode gate ahead of scan_out[4]
#   check_placement: 34 passed, 1 failed, 0 skipped
# and exited 1.

source flow/open.tcl
read_views
read_db $build_dir/5_place.odb

set block  [ord::get_db_block]
set pad    [pad_for "scan_out\[4\]"]
set buffer ""
foreach iterm [[[$pad findITerm c2p] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set buffer [$iterm getInst]
  }
}
set gate ""
foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set gate [$iterm getInst]
  }
}
if {$gate eq "" || ![string match sg13g2_and2_* [[$gate getMaster] getName]]} {
  error "scan_out\[4\] has no test-mode gate to bypass"
}

set chain_end [[$gate findITerm A] getNet]
[$buffer findITerm A] disconnect
[$buffer findITerm A] connect $chain_end

set case_dir [setting CASE_DIR $build_dir/cases]
file mkdir $case_dir
write_db $case_dir/bad_place_scan_gate.odb
