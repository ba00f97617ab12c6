# ============================================================================
# bad_pattern_sim_protocol.sed : capture pulse on both clock pins
# ============================================================================

# The CORE_CLK capture procedure pulses pclk_in as well, so a crossing would
# launch and capture in one pattern. make pattern-sim must stop on it.
/"capture_core_clk"/,/^  }/ s/"_clk"=P0;/"_clk"=PP;/
