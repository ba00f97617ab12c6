# ============================================================================
# bad_check_oclk_duty.tcl : 1.5 ns on OCLK's falling edge into its OR gate
# ============================================================================

# Bad input for the OCLK duty cycle of scripts/port_checks.tcl, sourced
# through CHECK_CASE after the constraints and before the parasitics. The
# wire from div_fall_a to the OCLK_DIV gate takes 1.5 ns on its falling
# transition, as a divider register placed away from its gate would add, so
# OCLK falls late at the pin. The wire from div_fall_a to the OCLK_Q gate
# keeps its delay, so the output banks are clocked as before. The assigned
# delay replaces the wire's own of a few ps and stays when the SPEF is read.

# Checked on full run 19's database at the slow corner with
#   CORNERS=slow CHECK_ODB=build/flow/8_final.odb CHECK_SPEF=build/flow/8_final_slow.spef \
#     CHECK_CASE=tests/cases/bad_check_oclk_duty.tcl openroad -no_init -exit scripts/port_checks.tcl
# the check printed
#   FAIL  oclk_duty              57.20% (late edges) and 56.52% (early edges), 47.06% to 52.94%
# where the same run without the case passed at 51.02% and 50.94%. OCLK
# falls 1.574 ns later with the late derate and 1.424 ns with the early one.
# The other items print the same figures, except the serializer window's
# falling-edge slacks, which move with the edge: holdv 1.574 ns less,
# setupv 1.425 ns more, none negative. At the fast corner the case failed
# at 55.61% and 55.08%.

set_assigned_delay -net -fall 1.5 \
  -from [get_pins u_core/u_output/div_fall_a_reg/Q] -to [get_pins u_core/u_output/u_div_or/u_or/B]
