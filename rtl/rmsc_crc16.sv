// ============================================================================
// rmsc_crc16.sv : CRC-16 step over one 12-bit word
// ============================================================================

module rmsc_crc16 (
  input  logic [15:0] crc_in,
  input  logic [11:0] word,
  output logic [15:0] crc_out
);

  localparam logic [15:0] POLYNOMIAL = 16'h1021;

  logic [15:0] stage [13];

  // Twelve serial steps, most significant bit first
  assign stage[0] = crc_in;

  for (genvar k = 0; k < 12; k++) begin : g_step
    assign stage[k+1] = {stage[k][14:0], 1'b0} ^ (POLYNOMIAL & {16{stage[k][15] ^ word[11-k]}});
  end

  assign crc_out = stage[12];

endmodule
