// ============================================================================
// rmsc_compand.sv : eight-segment companding, 16 to 12 bits
// ============================================================================

module rmsc_compand (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clear,
  input  logic            in_valid,
  input  logic [15:0]     in_pixel,
  input  logic [8*12-1:0] knees,
  output logic            out_valid,
  output logic [11:0]     out_pixel
);

  logic [3:0]  valid_pipe;

  logic [2:0]  segment;
  logic [14:0] fraction;
  logic [11:0] knee_low;
  logic [12:0] knee_high;

  logic [14:0] fraction_1;
  logic [11:0] knee_low_1;
  logic [12:0] knee_high_1;

  logic [12:0] delta;
  logic [14:0] fraction_2;
  logic [11:0] knee_low_2;

  logic [19:0] product_upper;
  logic [20:0] product_lower;
  logic [19:0] product_upper_3;
  logic [12:0] product_lower_3;
  logic [11:0] knee_low_3;

  logic [20:0] product_sum;
  logic [11:0] total;

  // Valid pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else if (clear) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[2:0], in_valid};
    end
  end

  assign out_valid = valid_pipe[3];

  // Segment and left-aligned fraction
  // The fraction below the leading one is aligned to 15 bits, so every
  // segment shares one multiply followed by a fixed shift of 15.
  always_comb begin
    if (in_pixel[15]) begin
      segment  = 3'd7;
      fraction = in_pixel[14:0];
    end else if (in_pixel[14]) begin
      segment  = 3'd6;
      fraction = {in_pixel[13:0], 1'b0};
    end else if (in_pixel[13]) begin
      segment  = 3'd5;
      fraction = {in_pixel[12:0], 2'b0};
    end else if (in_pixel[12]) begin
      segment  = 3'd4;
      fraction = {in_pixel[11:0], 3'b0};
    end else if (in_pixel[11]) begin
      segment  = 3'd3;
      fraction = {in_pixel[10:0], 4'b0};
    end else if (in_pixel[10]) begin
      segment  = 3'd2;
      fraction = {in_pixel[9:0], 5'b0};
    end else if (in_pixel[9]) begin
      segment  = 3'd1;
      fraction = {in_pixel[8:0], 6'b0};
    end else begin
      segment  = 3'd0;
      fraction = {in_pixel[8:0], 6'b0};
    end
  end

  // Knee pair of the segment
  always_comb begin
    knee_low = knees[segment*12 +: 12];
    if (segment == 3'd7) begin
      knee_high = 13'd4096;
    end else begin
      knee_high = {1'b0, knees[(segment+3'd1)*12 +: 12]};
    end
  end

  // Each stage loads only with a valid pixel, so its clock is gated between
  // pixels and in blanking. out_pixel then holds its last value.

  // Stage 1
  always_ff @(posedge clk) begin
    if (in_valid) begin
      fraction_1  <= fraction;
      knee_low_1  <= knee_low;
      knee_high_1 <= knee_high;
    end
  end

  // Stage 2: segment slope, never negative
  always_ff @(posedge clk) begin
    if (valid_pipe[0]) begin
      if (knee_high_1 > {1'b0, knee_low_1}) begin
        delta <= knee_high_1 - {1'b0, knee_low_1};
      end else begin
        delta <= '0;
      end
      fraction_2 <= fraction_1;
      knee_low_2 <= knee_low_1;
    end
  end

  // Stage 3: partial products
  assign product_upper = delta * fraction_2[14:8];
  assign product_lower = delta * fraction_2[7:0];

  // The low eight bits of the lower product never reach bit 15 of the sum,
  // so only its upper bits are kept.
  always_ff @(posedge clk) begin
    if (valid_pipe[1]) begin
      product_upper_3 <= product_upper;
      product_lower_3 <= product_lower[20:8];
      knee_low_3      <= knee_low_2;
    end
  end

  // Stage 4: sum and offset
  // No clamp at 4095 is built. The scaled term is below delta, so the sum
  // stays below the upper knee, which is at most 4096.
  assign product_sum = {1'b0, product_upper_3} + {8'd0, product_lower_3};
  assign total       = knee_low_3 + product_sum[18:7];

  always_ff @(posedge clk) begin
    if (valid_pipe[2]) begin
      out_pixel <= total;
    end
  end

endmodule
