// ============================================================================
// rmsc_clock_or.sv : glitch-free OR of two clock phases
// ============================================================================

module rmsc_clock_or (
  input  logic a,
  input  logic b,
  output logic clk
);

  // A kit cell gives the generated clock a fixed source pin
  sg13g2_or2_2 u_or (
    .A (a),
    .B (b),
    .X (clk)
  );

endmodule
