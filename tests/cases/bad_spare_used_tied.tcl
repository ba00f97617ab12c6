# ============================================================================
# bad_spare_used_tied.tcl : a used spare's input left on its tie net
# ============================================================================

# Bad input for scripts/check_spares.tcl with CHECK_ECO naming the change
# file, sourced through CHECK_CASE on the ECO's final database. The inverter
# that the change uses is put back on its group's tie-low net.

set block [ord::get_db_block]
set spare [find_inst spare_g35_inv_0]
set input [$spare findITerm A]
$input disconnect
$input connect [$block findNet spare_g35_low_2]
