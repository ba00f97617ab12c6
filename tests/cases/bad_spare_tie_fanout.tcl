# ============================================================================
# bad_spare_tie_fanout.tcl : ten inputs on one spare tie net
# ============================================================================

# Bad input for scripts/check_spares.tcl, sourced through CHECK_CASE after the
# database is read. Two inputs of group g07 move from its second tie-low net
# to its first, which then carries ten inputs against the fanout limit of
# eight. The nets' dont_touch flags are lifted for the move and set again.
# Checked on the clock tree database of spare trial S3 with
#   CHECK_ODB=build/flow/6_cts.odb CHECK_CASE=tests/cases/bad_spare_tie_fanout.tcl \
#     openroad -no_init -exit -threads 2 scripts/check_spares.tcl
# the check printed
#   FAIL  connections            wrong pins (1): spare_g07_low_0 has 10 loads, more than 8
#   check_spares: 8 passed, 1 failed
# and exited 1.

set block [ord::get_db_block]
set from [$block findNet spare_g07_low_1]
set to [$block findNet spare_g07_low_0]
$from setDoNotTouch 0
$to setDoNotTouch 0
set moved 0
foreach iterm [$from getITerms] {
  if {$moved < 2 && [$iterm isInputSignal]} {
    set inst [$iterm getInst]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $to
    $inst setDoNotTouch 1
    incr moved
  }
}
$from setDoNotTouch 1
$to setDoNotTouch 1
