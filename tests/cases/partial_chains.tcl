# ============================================================================
# partial_chains.tcl : placed design with three short scan chains added
# ============================================================================

# Bad input for the chain part of scripts/check_placement.tcl. Chains 0 and 1
# are correct, chains 2 and 3 are missing and chain 4 shifts on CORE_CLK in
# place of PCLK_IN. Made and checked with
#   openroad -no_init -exit tests/cases/partial_chains.tcl
#   CHECK_ODB=build/flow/cases/partial_chains.odb openroad -no_init -exit scripts/check_placement.tcl
# the check printed
#   PASS  chain_0                3 registers on core_clk
#   PASS  chain_1                2 registers on core_clk
#   FAIL  chain_2                no scan register follows scan_in[2]
#   FAIL  chain_3                no scan register follows scan_in[3]
#   FAIL  chain_4                clocks core_clk
#   PASS  chains_complete        7 of 7 scan registers on a chain
#   check_placement: 24 passed, 3 failed, 0 skipped
# and exited 1. On a database with scan flops (make place SCAN_REPLACE=1,
# BUILD_DIR=build/flow_scan), whose own chain check skips, it printed the same
# chain lines, then
#   FAIL  chains_complete        7 of 6872 scan registers on a chain
#   check_placement: 23 passed, 4 failed, 0 skipped
# and exited 1. On the stitched database (make place FLOW_DIR=build/flow_stitch,
# run with BUILD_DIR=build/flow_stitch), where the added chains take over
# scan_in[0], scan_in[1] and scan_out[0], scan_out[1], scan_out[4], it printed
#   FAIL  chain_4                clocks core_clk
#   FAIL  chains_complete        3350 of 6872 scan registers on a chain
#   check_placement: 25 passed, 2 failed, 0 skipped
# and exited 1.

source flow/open.tcl
read_views
read_db $build_dir/5_place.odb

set block      [ord::get_db_block]
set scan_flop  [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set core_clock [[[pad_for core_clk] findITerm p2c] getNet]

proc add_chain {index length} {
  global block scan_flop core_clock
  set in_pad  [pad_for "scan_in\[$index\]"]
  set out_pad [pad_for "scan_out\[$index\]"]
  $in_pad setDoNotTouch 0
  $out_pad setDoNotTouch 0

  set net [[$in_pad findITerm p2c] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block case_scan_in_$index]
    [$in_pad findITerm p2c] connect $net
  }
  for {set bit 0} {$bit < $length} {incr bit} {
    set inst [odb::dbInst_create $block $scan_flop case_chain_${index}_$bit]
    [$inst findITerm SCD] connect $net
    [$inst findITerm CLK] connect $core_clock
    set net [odb::dbNet_create $block case_chain_net_${index}_$bit]
    [$inst findITerm Q] connect $net
  }
  [$out_pad findITerm c2p] disconnect
  [$out_pad findITerm c2p] connect $net
}

add_chain 0 3
add_chain 1 2
add_chain 4 2

file mkdir $build_dir/cases
write_db $build_dir/cases/partial_chains.odb
