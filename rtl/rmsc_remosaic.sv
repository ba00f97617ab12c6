// ============================================================================
// rmsc_remosaic.sv : directional interpolation from Quad-Bayer to Bayer
// ============================================================================

module rmsc_remosaic
  import rmsc_pkg::*;
#(
  parameter int REMOSAIC_DIRS = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [25*16-1:0] fused_window,
  input  logic [1:0]       row_mod4,
  input  logic [1:0]       col_mod4,
  output logic             out_valid,
  output logic [15:0]      out_pixel
);

  // Directions in tie order H, V, M, A
  localparam int DIRECTIONS = 4;
  localparam int DIR_M      = 2;

  function automatic int direction_row_step(input int direction);
    return (direction == 0) ? 0 : 1;
  endfunction

  function automatic int direction_col_step(input int direction);
    case (direction)
      0:       return 1;
      1:       return 0;
      2:       return 1;
      default: return -1;
    endcase
  endfunction

  // Steps (1 or 2) to the nearest sample whose Quad-Bayer colour is the
  // Bayer colour at (row, col), 0 when there is none. Colours are coded
  // R 0, G 1, B 2 from the two colour bits.
  function automatic logic [1:0] sample_distance(
    input logic [1:0] row,
    input logic [1:0] col,
    input int         row_step,
    input int         col_step
  );
    logic [1:0] target;
    logic [1:0] sample_row;
    logic [1:0] sample_col;
    logic [1:0] sample_colour;
    sample_distance = 2'd0;
    target = {1'b0, row[0]} + {1'b0, col[0]};
    for (int k = 2; k >= 1; k--) begin
      sample_row    = row + 2'(k * row_step);
      sample_col    = col + 2'(k * col_step);
      sample_colour = {1'b0, sample_row[1]} + {1'b0, sample_col[1]};
      if (sample_colour == target) begin
        sample_distance = 2'(k);
      end
    end
    return sample_distance;
  endfunction

  function automatic int window_index(input int row_offset, input int col_offset);
    return (row_offset + 2) * 5 + (col_offset + 2);
  endfunction

  // ==========================================================================
  // Stage valids
  // ==========================================================================

  logic [REMOSAIC_LATENCY:0] stage_valid;

  assign stage_valid[0] = in_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid[REMOSAIC_LATENCY:1] <= '0;
    end else begin
      stage_valid[REMOSAIC_LATENCY:1] <= stage_valid[REMOSAIC_LATENCY-1:0];
    end
  end

  assign out_valid = stage_valid[REMOSAIC_LATENCY];

  // ==========================================================================
  // Stage 1: sample selection by position class
  // ==========================================================================

  logic [15:0] pixel [0:24];

  always_comb begin
    for (int i = 0; i < 25; i++) begin
      pixel[i] = fused_window[i*16 +: 16];
    end
  end

  logic        pass_through;
  logic        pass_1;
  logic [15:0] centre_1;

  assign pass_through = ({1'b0, row_mod4[1]} + {1'b0, col_mod4[1]}) == ({1'b0, row_mod4[0]} + {1'b0, col_mod4[0]});

  always_ff @(posedge clk) begin
    if (stage_valid[0]) begin
      pass_1   <= pass_through;
      centre_1 <= pixel[12];
    end
  end

  logic [15:0] estimate_2  [0:DIRECTIONS-1];
  logic [15:0] gradient_2  [0:DIRECTIONS-1];
  logic        dir_valid_2 [0:DIRECTIONS-1];

  for (genvar d = 0; d < DIRECTIONS; d++) begin : g_direction

    localparam int ROW_STEP   = direction_row_step(d);
    localparam int COL_STEP   = direction_col_step(d);
    localparam int PLUS_NEAR  = window_index(ROW_STEP, COL_STEP);
    localparam int PLUS_FAR   = window_index(2 * ROW_STEP, 2 * COL_STEP);
    localparam int MINUS_NEAR = window_index(-ROW_STEP, -COL_STEP);
    localparam int MINUS_FAR  = window_index(-2 * ROW_STEP, -2 * COL_STEP);

    if (d < REMOSAIC_DIRS || d == DIR_M) begin : g_samples

      logic [1:0]  plus_distance;
      logic [1:0]  minus_distance;
      logic [15:0] plus_1;
      logic [15:0] minus_1;
      logic [16:0] sample_sum;
      logic [15:0] estimate;

      assign plus_distance  = sample_distance(row_mod4, col_mod4, ROW_STEP, COL_STEP);
      assign minus_distance = sample_distance(row_mod4, col_mod4, -ROW_STEP, -COL_STEP);

      always_ff @(posedge clk) begin
        if (stage_valid[0]) begin
          plus_1  <= (plus_distance == 2'd2) ? pixel[PLUS_FAR] : pixel[PLUS_NEAR];
          minus_1 <= (minus_distance == 2'd2) ? pixel[MINUS_FAR] : pixel[MINUS_NEAR];
        end
      end

      // Stage 2: estimate
      assign sample_sum = plus_1 + minus_1 + 17'd1;

      always_ff @(posedge clk) begin
        if (stage_valid[1]) begin
          estimate <= sample_sum[16:1];
        end
      end

      assign estimate_2[d] = estimate;

      // A fallback M without its own gradient takes no part in the compare
      if (d < REMOSAIC_DIRS) begin : g_gradient

        logic        valid_1;
        logic [16:0] plus_less_minus;
        logic [16:0] minus_less_plus;
        logic [15:0] gradient;
        logic        valid;

        always_ff @(posedge clk) begin
          if (stage_valid[0]) begin
            valid_1 <= (plus_distance != 2'd0) && (minus_distance != 2'd0);
          end
        end

        assign plus_less_minus = {1'b0, plus_1} - {1'b0, minus_1};
        assign minus_less_plus = {1'b0, minus_1} - {1'b0, plus_1};

        always_ff @(posedge clk) begin
          if (stage_valid[1]) begin
            gradient <= plus_less_minus[16] ? minus_less_plus[15:0] : plus_less_minus[15:0];
            valid    <= valid_1;
          end
        end

        assign gradient_2[d]  = gradient;
        assign dir_valid_2[d] = valid;

      end else begin : g_no_gradient

        assign gradient_2[d]  = '0;
        assign dir_valid_2[d] = 1'b0;

      end

    end else begin : g_no_samples

      assign estimate_2[d]  = '0;
      assign gradient_2[d]  = '0;
      assign dir_valid_2[d] = 1'b0;

    end

  end

  logic        pass_2;
  logic [15:0] centre_2;

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      pass_2   <= pass_1;
      centre_2 <= centre_1;
    end
  end

  // ==========================================================================
  // Stage 3: pairwise minimum, H against V and M against A
  // ==========================================================================

  // The later direction of a pair wins only on a strictly smaller gradient.
  // The losing M estimate stays in the second pair, so it is the fallback
  // when no built direction is valid.
  logic        take_v;
  logic        take_a;
  logic [15:0] first_estimate_3;
  logic [15:0] first_gradient_3;
  logic        first_valid_3;
  logic [15:0] second_estimate_3;
  logic [15:0] second_gradient_3;
  logic        second_valid_3;
  logic        pass_3;
  logic [15:0] centre_3;

  assign take_v = dir_valid_2[1] && (!dir_valid_2[0] || gradient_2[1] < gradient_2[0]);
  assign take_a = dir_valid_2[3] && (!dir_valid_2[2] || gradient_2[3] < gradient_2[2]);

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      first_estimate_3  <= take_v ? estimate_2[1] : estimate_2[0];
      first_gradient_3  <= take_v ? gradient_2[1] : gradient_2[0];
      first_valid_3     <= dir_valid_2[0] || dir_valid_2[1];
      second_estimate_3 <= take_a ? estimate_2[3] : estimate_2[DIR_M];
      second_gradient_3 <= take_a ? gradient_2[3] : gradient_2[DIR_M];
      second_valid_3    <= dir_valid_2[DIR_M] || dir_valid_2[3];
      pass_3            <= pass_2;
      centre_3          <= centre_2;
    end
  end

  // ==========================================================================
  // Stage 4: final minimum and pass-through
  // ==========================================================================

  logic take_second;

  assign take_second = !first_valid_3 || (second_valid_3 && second_gradient_3 < first_gradient_3);

  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      if (pass_3) begin
        out_pixel <= centre_3;
      end else if (take_second) begin
        out_pixel <= second_estimate_3;
      end else begin
        out_pixel <= first_estimate_3;
      end
    end
  end

endmodule
