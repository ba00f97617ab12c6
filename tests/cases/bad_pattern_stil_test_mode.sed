# ============================================================================
# bad_pattern_stil_test_mode.sed : load with test_mode low
# ============================================================================

# The load_unload procedure sets test_mode to 0, so every scan output's
# test-mode gate would hold its pin at 0 through the shift. The read-back of
# make patterns must stop on it:
#   sed -f tests/cases/bad_pattern_stil_test_mode.sed build/patterns/ribwort_rmsc.stil > build/patterns_bad/test_mode.stil
#   build/tools/venv/bin/python scripts/atpg/check_stil.py --stil build/patterns_bad/test_mode.stil \
#     --view build/patterns/view --expected build/patterns/expected.txt
# On release 2.3's first netlist, at the clock-tree stage, it printed
#   check_stil: load_unload does not hold test_mode at 1 from before its shift
# and exited 1.
/"load_unload" {/,/^  }/ s/"test_mode"=1;/"test_mode"=0;/
