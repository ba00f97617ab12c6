// ============================================================================
// rmsc_core.sv : core logic, macros and clocking
// ============================================================================

module rmsc_core (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        pclk_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [11:0] sen_data,
  input  logic        sen_lv,
  input  logic        sen_fv,
  output logic        oclk,
  output logic [11:0] ser_data,
  output logic        ser_lv,
  output logic        ser_fv,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out
);

  // Placeholder until the units land
  assign oclk     = 1'b0;
  assign ser_data = '0;
  assign ser_lv   = 1'b0;
  assign ser_fv   = 1'b0;
  assign scan_out = '0;

endmodule
