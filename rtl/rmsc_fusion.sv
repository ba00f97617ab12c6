// ============================================================================
// rmsc_fusion.sv : exposure fusion, saturation and ghost weights
// ============================================================================

module rmsc_fusion
  import rmsc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [25*12-1:0] raw_window,
  input  logic             row_odd,
  input  logic             col_odd,
  input  logic             ghost_in_frame,
  input  logic [7:0]       hdr_ratio,
  input  logic [11:0]      sat_knee,
  input  logic [2:0]       sat_shift,
  input  logic [2:0]       motion_shift,
  input  logic [33*12-1:0] noise_table,
  output logic             ghost_valid,
  output logic [3:0]       ghost,
  input  logic             gf_valid,
  input  logic [3:0]       gf,
  output logic             fused_valid,
  output logic [15:0]      fused
);

  // ==========================================================================
  // Stage valids
  // ==========================================================================

  // stage_valid[k] qualifies the registers loaded at the end of cycle k-1
  logic [FUSION_LATENCY:0] stage_valid;

  assign stage_valid[0] = in_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid[FUSION_LATENCY:1] <= '0;
    end else begin
      stage_valid[FUSION_LATENCY:1] <= stage_valid[FUSION_LATENCY-1:0];
    end
  end

  assign ghost_valid = stage_valid[FUSION_GHOST_LATENCY];
  assign fused_valid = stage_valid[FUSION_LATENCY];

  // ==========================================================================
  // Stage 1: window unpack, cell mates, exposure split
  // ==========================================================================

  logic [11:0] pixel [0:24];

  always_comb begin
    for (int i = 0; i < 25; i++) begin
      pixel[i] = raw_window[i*12 +: 12];
    end
  end

  // Centre (c, x) at index 12, ghost pixel (c+1, x+1) at index 18
  logic        long_is_own;
  logic [11:0] centre_mate_col;
  logic [11:0] centre_mate_row;
  logic [12:0] centre_mate_sum;
  logic [11:0] centre_other;
  logic [11:0] ghost_mate_col;
  logic [11:0] ghost_mate_row;
  logic [12:0] ghost_mate_sum;
  logic [11:0] ghost_other;

  assign long_is_own = row_odd ~^ col_odd;

  assign centre_mate_col = col_odd ? pixel[11] : pixel[13];
  assign centre_mate_row = row_odd ? pixel[7] : pixel[17];
  assign centre_mate_sum = centre_mate_col + centre_mate_row + 13'd1;
  assign centre_other    = centre_mate_sum[12:1];

  // (c+1, x+1) has the opposite parities to (c, x), so its mates lie on the
  // far side of it when the centre's mates lie on the near side
  assign ghost_mate_col = col_odd ? pixel[19] : pixel[17];
  assign ghost_mate_row = row_odd ? pixel[23] : pixel[13];
  assign ghost_mate_sum = ghost_mate_col + ghost_mate_row + 13'd1;
  assign ghost_other    = ghost_mate_sum[12:1];

  logic [11:0] centre_long_1;
  logic [11:0] centre_short_1;
  logic [11:0] ghost_long_1;
  logic [11:0] ghost_short_1;
  logic        ghost_clear_1;

  always_ff @(posedge clk) begin
    if (stage_valid[0]) begin
      centre_long_1  <= long_is_own ? pixel[12] : centre_other;
      centre_short_1 <= long_is_own ? centre_other : pixel[12];
      ghost_long_1   <= long_is_own ? pixel[18] : ghost_other;
      ghost_short_1  <= long_is_own ? ghost_other : pixel[18];
      ghost_clear_1   <= !ghost_in_frame;
    end
  end

  // ==========================================================================
  // Window maximum, two comparator levels a stage
  // ==========================================================================

  logic [11:0] max_level1 [0:12];
  logic [11:0] max_level2 [0:6];
  logic [11:0] max_level3 [0:3];
  logic [11:0] max_level4 [0:1];
  logic [11:0] max_1 [0:6];
  logic [11:0] max_2 [0:1];
  logic [11:0] sat_max_3;

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      max_level1[i] = (pixel[2*i] > pixel[2*i+1]) ? pixel[2*i] : pixel[2*i+1];
    end
    max_level1[12] = pixel[24];
    for (int i = 0; i < 6; i++) begin
      max_level2[i] = (max_level1[2*i] > max_level1[2*i+1]) ? max_level1[2*i] : max_level1[2*i+1];
    end
    max_level2[6] = max_level1[12];
  end

  always_ff @(posedge clk) begin
    if (stage_valid[0]) begin
      for (int i = 0; i < 7; i++) begin
        max_1[i] <= max_level2[i];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      max_level3[i] = (max_1[2*i] > max_1[2*i+1]) ? max_1[2*i] : max_1[2*i+1];
    end
    max_level3[3] = max_1[6];
    for (int i = 0; i < 2; i++) begin
      max_level4[i] = (max_level3[2*i] > max_level3[2*i+1]) ? max_level3[2*i] : max_level3[2*i+1];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      max_2[0] <= max_level4[0];
      max_2[1] <= max_level4[1];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      sat_max_3 <= (max_2[0] > max_2[1]) ? max_2[0] : max_2[1];
    end
  end

  // ==========================================================================
  // Saturation weight
  // ==========================================================================

  logic [12:0] sat_excess;
  logic [12:0] sat_excess_4;
  logic [11:0] sat_ramp;
  logic [4:0]  sat_weight_5;

  assign sat_excess = {1'b0, sat_max_3} - {1'b0, sat_knee};

  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      sat_excess_4 <= sat_excess;
    end
  end

  assign sat_ramp = sat_excess_4[11:0] >> sat_shift;

  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      if (sat_excess_4[12]) begin
        sat_weight_5 <= 5'd0;
      end else if (sat_ramp >= 12'd16) begin
        sat_weight_5 <= 5'd16;
      end else begin
        sat_weight_5 <= sat_ramp[4:0];
      end
    end
  end

  // ==========================================================================
  // Ghost weight G(c+1, x+1)
  // ==========================================================================

  // Stage 2: ratio scaling, noise table group of five, knee test
  logic [19:0] ghost_product;
  logic [15:0] ghost_scaled_2;
  logic [11:0] ghost_long_2;
  logic        ghost_clear_2;
  logic [2:0]  noise_group_index;
  logic [11:0] noise_group [0:4];
  logic [11:0] noise_group_2 [0:4];

  assign ghost_product = ghost_short_1 * hdr_ratio;

  // Entries 4g to 4g+4 for g = L >> 9, so the next stage needs only L[8:7]
  assign noise_group_index = ghost_long_1[11:9];

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      noise_group[j] = noise_table[(4*noise_group_index + j)*12 +: 12];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      ghost_scaled_2 <= ghost_product[19:4];
      ghost_long_2   <= ghost_long_1;
      ghost_clear_2   <= ghost_clear_1 || (ghost_long_1 >= sat_knee);
      for (int j = 0; j < 5; j++) begin
        noise_group_2[j] <= noise_group[j];
      end
    end
  end

  // Stage 3: table pair, slope, distance to the scaled value
  logic [1:0]  noise_pair_index;
  logic [11:0] noise_base;
  logic [11:0] noise_next;
  logic [16:0] long_minus_scaled;
  logic [16:0] scaled_minus_long;
  logic [11:0] noise_base_3;
  logic [12:0] noise_slope_3;
  logic [6:0]  noise_fraction_3;
  logic [15:0] distance_3;
  logic        ghost_clear_3;

  assign noise_pair_index = ghost_long_2[8:7];

  always_comb begin
    case (noise_pair_index)
      2'd0: begin
        noise_base = noise_group_2[0];
        noise_next = noise_group_2[1];
      end
      2'd1: begin
        noise_base = noise_group_2[1];
        noise_next = noise_group_2[2];
      end
      2'd2: begin
        noise_base = noise_group_2[2];
        noise_next = noise_group_2[3];
      end
      default: begin
        noise_base = noise_group_2[3];
        noise_next = noise_group_2[4];
      end
    endcase
  end

  assign long_minus_scaled = {5'd0, ghost_long_2} - {1'b0, ghost_scaled_2};
  assign scaled_minus_long = {1'b0, ghost_scaled_2} - {5'd0, ghost_long_2};

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      noise_base_3     <= noise_base;
      noise_slope_3    <= {1'b0, noise_next} - {1'b0, noise_base};
      noise_fraction_3 <= ghost_long_2[6:0];
      distance_3       <= long_minus_scaled[16] ? scaled_minus_long[15:0] : long_minus_scaled[15:0];
      ghost_clear_3     <= ghost_clear_2;
    end
  end

  // Stage 4: slope times fraction, distance less the table base
  logic signed [20:0] slope_product;
  logic signed [12:0] noise_offset_4;
  logic signed [16:0] excess_base_4;
  logic               ghost_clear_4;

  assign slope_product = $signed(noise_slope_3) * $signed({1'b0, noise_fraction_3});

  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      noise_offset_4 <= slope_product[19:7];
      excess_base_4  <= $signed({1'b0, distance_3}) - $signed({5'd0, noise_base_3});
      ghost_clear_4   <= ghost_clear_3;
    end
  end

  // Stage 5: distance above the interpolated noise level
  logic signed [17:0] excess_5;
  logic               ghost_clear_5;

  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      excess_5     <= 18'(excess_base_4) - 18'(noise_offset_4);
      ghost_clear_5 <= ghost_clear_4;
    end
  end

  // Stage 6: motion ramp
  logic [16:0] motion_ramp;

  assign motion_ramp = excess_5[16:0] >> motion_shift;

  always_ff @(posedge clk) begin
    if (stage_valid[5]) begin
      if (ghost_clear_5 || excess_5 <= 0) begin
        ghost <= 4'd0;
      end else if (motion_ramp >= 17'd15) begin
        ghost <= 4'd15;
      end else begin
        ghost <= motion_ramp[3:0];
      end
    end
  end

  // ==========================================================================
  // Centre pixel delay to the filtered weight
  // ==========================================================================

  localparam int SHORT_STAGES = FUSION_GF_LATENCY - 1;
  localparam int LONG_STAGES  = FUSION_GF_LATENCY;

  logic [11:0] centre_long_delay  [2:LONG_STAGES];
  logic [11:0] centre_short_delay [2:SHORT_STAGES];
  logic [4:0]  sat_weight_delay   [6:FUSION_GF_LATENCY];

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      centre_long_delay[2]  <= centre_long_1;
      centre_short_delay[2] <= centre_short_1;
    end
    for (int k = 3; k <= LONG_STAGES; k++) begin
      if (stage_valid[k-1]) begin
        centre_long_delay[k] <= centre_long_delay[k-1];
      end
    end
    for (int k = 3; k <= SHORT_STAGES; k++) begin
      if (stage_valid[k-1]) begin
        centre_short_delay[k] <= centre_short_delay[k-1];
      end
    end
    if (stage_valid[5]) begin
      sat_weight_delay[6] <= sat_weight_5;
    end
    for (int k = 7; k <= FUSION_GF_LATENCY; k++) begin
      if (stage_valid[k-1]) begin
        sat_weight_delay[k] <= sat_weight_delay[k-1];
      end
    end
  end

  // ==========================================================================
  // Blend
  // ==========================================================================

  // Centre scaling lands with the filtered weight
  logic [19:0] centre_product;
  logic [15:0] centre_scaled;

  assign centre_product = centre_short_delay[SHORT_STAGES] * hdr_ratio;

  always_ff @(posedge clk) begin
    if (stage_valid[SHORT_STAGES]) begin
      centre_scaled <= centre_product[19:4];
    end
  end

  // Blend weight and exposure difference
  logic [4:0]         motion_weight;
  logic [4:0]         blend_weight;
  logic signed [16:0] exposure_step;
  logic [11:0]        blend_long;

  // gf_valid repeats stage_valid[FUSION_GF_LATENCY] and is left unused
  assign motion_weight = (gf == 4'd15) ? 5'd16 : {1'b0, gf};

  always_ff @(posedge clk) begin
    if (stage_valid[FUSION_GF_LATENCY]) begin
      blend_weight  <= (motion_weight > sat_weight_delay[FUSION_GF_LATENCY]) ? motion_weight : sat_weight_delay[FUSION_GF_LATENCY];
      exposure_step <= $signed({1'b0, centre_scaled}) - $signed({5'd0, centre_long_delay[LONG_STAGES]});
      blend_long    <= centre_long_delay[LONG_STAGES];
    end
  end

  // The blend is computed as long + (w (scaled - long) + 8) >> 4, one product
  // instead of two. It is exact because 16 long has no bits below bit 4.
  logic signed [22:0] blend_sum;

  assign blend_sum = $signed({7'd0, blend_long, 4'd8}) + exposure_step * $signed({1'b0, blend_weight});

  always_ff @(posedge clk) begin
    if (stage_valid[FUSION_LATENCY-1]) begin
      fused <= blend_sum[19:4];
    end
  end

endmodule
