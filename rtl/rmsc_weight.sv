// ============================================================================
// rmsc_weight.sv : 3x3 maximum of ghost weights
// ============================================================================

module rmsc_weight (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [35:0] weights,
  output logic        out_valid,
  output logic [3:0]  gf
);

  function automatic logic [3:0] larger(input logic [3:0] a, input logic [3:0] b);
    return (a > b) ? a : b;
  endfunction

  logic [3:0] left_column;
  logic [3:0] middle_column;
  logic [3:0] right_column;
  logic [3:0] older_max;
  logic [3:0] maximum;

  // Column maxima
  assign left_column   = larger(larger(weights[0*4 +: 4], weights[3*4 +: 4]), weights[6*4 +: 4]);
  assign middle_column = larger(larger(weights[1*4 +: 4], weights[4*4 +: 4]), weights[7*4 +: 4]);
  assign right_column  = larger(larger(weights[2*4 +: 4], weights[5*4 +: 4]), weights[8*4 +: 4]);

  // The right column holds the ghost weight that arrives in this cycle, so it
  // joins the tree last and the two registered columns are reduced first.
  assign older_max = larger(left_column, middle_column);
  assign maximum   = larger(older_max, right_column);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      gf <= maximum;
    end
  end

endmodule
