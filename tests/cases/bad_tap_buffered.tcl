# ============================================================================
# bad_tap_buffered.tcl : one buffer between an observe tap and its pin
# ============================================================================

# Bad input for scripts/check_taps.tcl, sourced through CHECK_CASE after the
# database is read. The first tap net's macro pin moves behind a new buffer,
# as a repair buffer would stand. A dont_touch net takes no new connection,
# so the tap net is released for the edit. Checked on the placement
# database of the first flow with the taps with
#   CHECK_ODB=build/flow/5_place.odb CHECK_CASE=tests/cases/bad_tap_buffered.tcl \
#     openroad -no_init -exit -threads 2 scripts/check_taps.tcl
# the check printed
#   FAIL  between                pins with cells before their tap (1, 1 cells) u_core\/u_linebuf\/u_fused0\/u_mem/A_DIN[32] (1)
#   check_taps: 3 passed, 1 failed
# and exited 1.

set block  [ord::get_db_block]
set tap    [$block findNet observe_tap_0_net]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] case_tap_buffer]
set net    [odb::dbNet_create $block case_tap_net]
$tap setDoNotTouch 0
[$buffer findITerm A] connect $tap
[$buffer findITerm X] connect $net
foreach iterm [$tap getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set macro [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set held [$macro isDoNotTouch]
    $macro setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $macro setDoNotTouch $held
  }
}
