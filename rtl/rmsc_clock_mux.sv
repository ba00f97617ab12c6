// ============================================================================
// rmsc_clock_mux.sv : test-mode clock select
// ============================================================================

module rmsc_clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk
);

  // A kit cell keeps the clock path out of logic optimization
  sg13g2_mux2_2 u_mux (
    .A0 (func_clk),
    .A1 (test_clk),
    .S  (test_mode),
    .X  (clk)
  );

endmodule
