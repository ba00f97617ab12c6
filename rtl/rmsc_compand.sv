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

  logic [2:0]  valid_pipe;

  logic [2:0]  segment;
  logic [14:0] fraction;
  logic [11:0] knee_low;
  logic [12:0] slope [8];

  logic [14:0] fraction_1;
  logic [11:0] knee_low_1;
  logic [12:0] delta_1;

  logic [19:0] product_upper;
  logic [20:0] product_lower;
  logic [19:0] product_upper_2;
  logic [12:0] product_lower_2;
  logic [11:0] knee_low_2;

  logic [20:0] product_sum;
  logic [11:0] total;

  // Valid pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else if (clear) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], in_valid};
    end
  end

  assign out_valid = valid_pipe[2];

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

  // Knee and slope of the segment
  // The knees change only between frames, so the slope of every segment is
  // taken straight from them and the segment selects it with its knee.
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      if (index == 7) begin
        slope[index] = 13'd4096 - {1'b0, knees[index*12 +: 12]};
      end else if (knees[(index+1)*12 +: 12] > knees[index*12 +: 12]) begin
        slope[index] = {1'b0, knees[(index+1)*12 +: 12]} - {1'b0, knees[index*12 +: 12]};
      end else begin
        slope[index] = '0;
      end
    end
    knee_low = knees[segment*12 +: 12];
  end

  // Each stage loads only with a valid pixel, so its clock is gated between
  // pixels and in blanking. out_pixel then holds its last value.

  // Stage 1: segment, fraction and slope
  always_ff @(posedge clk) begin
    if (in_valid) begin
      fraction_1 <= fraction;
      knee_low_1 <= knee_low;
      delta_1    <= slope[segment];
    end
  end

  // Stage 2: partial products
  assign product_upper = delta_1 * fraction_1[14:8];
  assign product_lower = delta_1 * fraction_1[7:0];

  // The low eight bits of the lower product never reach bit 15 of the sum,
  // so only its upper bits are kept.
  always_ff @(posedge clk) begin
    if (valid_pipe[0]) begin
      product_upper_2 <= product_upper;
      product_lower_2 <= product_lower[20:8];
      knee_low_2      <= knee_low_1;
    end
  end

  // Stage 3: sum and offset
  // No clamp at 4095 is built. The scaled term is below delta, so the sum
  // stays below the upper knee, which is at most 4096.
  assign product_sum = {1'b0, product_upper_2} + {8'd0, product_lower_2};
  assign total       = knee_low_2 + product_sum[18:7];

  always_ff @(posedge clk) begin
    if (valid_pipe[1]) begin
      out_pixel <= total;
    end
  end

endmodule
