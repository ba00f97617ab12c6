// ============================================================================
// rmsc_scan_gate.sv : scan output held low outside test mode
// ============================================================================

module rmsc_scan_gate (
  input  logic data,
  input  logic test_mode,
  output logic gated
);

  // A kit cell, so that the gate survives while the chain end is still tied
  sg13g2_and2_1 u_and (
    .A (data),
    .B (test_mode),
    .X (gated)
  );

endmodule
