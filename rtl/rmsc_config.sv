// ============================================================================
// rmsc_config.sv : packet parser, staging, shadow and in-force registers
// ============================================================================

module rmsc_config (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             input_ok,
  input  logic             word_valid,
  input  logic [11:0]      word_data,
  input  logic             word_lv,
  input  logic             word_fv,
  input  logic             word_line_start,
  output logic             tick,
  output logic [11:0]      tick_data,
  output logic             tick_lv,
  output logic             tick_fv,
  output logic             tick_line_start,
  output logic             frame_start,
  output logic [11:0]      win_width,
  output logic [11:0]      win_height,
  output logic [7:0]       hdr_ratio,
  output logic [11:0]      sat_knee,
  output logic [2:0]       sat_shift,
  output logic [2:0]       motion_shift,
  output logic [11:0]      line_delay,
  output logic [8*12-1:0]  compand_knee,
  output logic [33*12-1:0] noise_table,
  output logic [11:0]      status_frame,
  output logic [2:0]       status_errors,
  output logic [11:0]      status_good,
  output logic             status_deferred,
  input  logic             test_active,
  output logic             frame_begin,
  output logic             frame_drop,
  output logic             test_request,
  output logic [3:0]       test_request_inject
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] SIGNATURE = 12'hc5a;

  localparam logic [6:0] CODE_WIN_WIDTH    = 7'h00;
  localparam logic [6:0] CODE_WIN_HEIGHT   = 7'h01;
  localparam logic [6:0] CODE_HDR_RATIO    = 7'h02;
  localparam logic [6:0] CODE_SAT_KNEE     = 7'h03;
  localparam logic [6:0] CODE_SAT_SHIFT    = 7'h04;
  localparam logic [6:0] CODE_MOTION_SHIFT = 7'h05;
  localparam logic [6:0] CODE_LINE_DELAY   = 7'h06;
  localparam logic [6:0] CODE_MEM_TEST     = 7'h08;
  localparam logic [6:0] CODE_COMPAND      = 7'h10;
  localparam logic [6:0] CODE_NOISE        = 7'h20;
  localparam logic [6:0] CODE_NONE         = 7'h7f;

  localparam logic [9:0]  RESET_WIN_WIDTH    = 10'd480;
  localparam logic [9:0]  RESET_WIN_HEIGHT   = 10'd270;
  localparam logic [7:0]  RESET_HDR_RATIO    = 8'h80;
  localparam logic [11:0] RESET_SAT_KNEE     = 12'd3584;
  localparam logic [2:0]  RESET_SAT_SHIFT    = 3'd4;
  localparam logic [2:0]  RESET_MOTION_SHIFT = 3'd6;
  localparam logic [11:0] RESET_LINE_DELAY   = 12'd220;

  typedef enum logic [2:0] {
    PHASE_COUNT,
    PHASE_WRITE,
    PHASE_CRC_HIGH,
    PHASE_CRC_LOW,
    PHASE_DONE,
    PHASE_BAD_LENGTH
  } phase_t;

  // ==========================================================================
  // Stream stage
  // ==========================================================================

  logic lv_prev;
  logic fv_prev;
  logic frame_start_now;

  // A frame whose start word arrives while the memory test holds the macros
  // is dropped whole, as if its start had not come
  assign frame_start_now = word_valid & word_fv & ~fv_prev & ~test_active;
  assign frame_drop      = word_valid & word_fv & ~fv_prev & test_active;
  assign frame_begin     = frame_start_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick            <= 1'b0;
      tick_line_start <= 1'b0;
      frame_start     <= 1'b0;
    end else begin
      tick            <= word_valid;
      tick_line_start <= word_valid & word_line_start;
      frame_start     <= frame_start_now;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_lv <= 1'b0;
      tick_fv <= 1'b0;
    end else if (word_valid) begin
      tick_lv <= word_lv;
      tick_fv <= word_fv;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      tick_data <= word_data;
    end
  end

  // The previous levels are held high while input_ok is low, so a line or
  // frame already running at release is not taken for a new one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lv_prev <= 1'b1;
      fv_prev <= 1'b1;
    end else if (!input_ok) begin
      lv_prev <= 1'b1;
      fv_prev <= 1'b1;
    end else if (word_valid) begin
      lv_prev <= word_lv;
      fv_prev <= word_fv;
    end
  end

  // ==========================================================================
  // Packet parser
  // ==========================================================================

  logic        packet_word;
  logic        packet_begin;
  logic        packet_next;
  logic        packet_end;
  logic        packet_drop;
  logic        packet_active;
  phase_t      phase;
  logic        bad_signature;
  logic        bad_crc;
  logic        end_bad_length;
  logic [1:0]  field;
  logic [2:0]  slot;
  logic [2:0]  last_slot;
  logic        count_ok;
  logic [15:0] crc;
  logic [15:0] crc_seed;
  logic [15:0] crc_next;
  logic [2:0]  error_now;
  logic        good_now;

  assign packet_word  = word_lv & ~word_fv;
  assign packet_begin = word_valid & packet_word & ~lv_prev;
  assign packet_next  = word_valid & packet_word & packet_active;
  assign packet_end   = word_valid & ~packet_word & packet_active;
  assign packet_drop  = ~input_ok & packet_active;
  assign count_ok     = (word_data[11:4] == 8'd0) & (word_data[3:0] != 4'd0) & (word_data[3:0] <= 4'd8);

  // CRC over the signature, count and write words
  assign crc_seed = packet_begin ? 16'hffff : crc;

  rmsc_crc16 u_crc16 (
    .crc_in  (crc_seed),
    .word    (word_data),
    .crc_out (crc_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_active <= 1'b0;
      phase         <= PHASE_COUNT;
      bad_signature <= 1'b0;
      bad_crc       <= 1'b0;
      field         <= '0;
      slot          <= '0;
      last_slot     <= '0;
      crc           <= '0;
    end else if (!input_ok) begin
      packet_active <= 1'b0;
    end else if (packet_begin) begin
      packet_active <= 1'b1;
      phase         <= PHASE_COUNT;
      bad_signature <= word_data != SIGNATURE;
      bad_crc       <= 1'b0;
      crc           <= crc_next;
    end else if (packet_end) begin
      packet_active <= 1'b0;
    end else if (packet_next) begin
      case (phase)
        PHASE_COUNT: begin
          crc       <= crc_next;
          field     <= '0;
          slot      <= '0;
          last_slot <= word_data[2:0] - 3'd1;
          if (count_ok) begin
            phase <= PHASE_WRITE;
          end else begin
            phase <= PHASE_BAD_LENGTH;
          end
        end
        PHASE_WRITE: begin
          crc <= crc_next;
          if (field == 2'd2) begin
            field <= '0;
            slot  <= slot + 3'd1;
            if (slot == last_slot) begin
              phase <= PHASE_CRC_HIGH;
            end
          end else begin
            field <= field + 2'd1;
          end
        end
        PHASE_CRC_HIGH: begin
          if (word_data != {4'd0, crc[15:8]}) begin
            bad_crc <= 1'b1;
          end
          phase <= PHASE_CRC_LOW;
        end
        PHASE_CRC_LOW: begin
          if (word_data != {4'd0, crc[7:0]}) begin
            bad_crc <= 1'b1;
          end
          phase <= PHASE_DONE;
        end
        default: begin
          phase <= PHASE_BAD_LENGTH;
        end
      endcase
    end
  end

  // Packet result
  // A line still high when sen_fv rises was cut by the frame start.
  assign end_bad_length = (phase != PHASE_DONE) | word_lv;

  assign error_now[0] = (packet_end | packet_drop) & bad_signature;
  assign error_now[1] = packet_end & ~bad_signature & ~end_bad_length & bad_crc;
  assign error_now[2] = (packet_drop | packet_end & end_bad_length) & ~bad_signature;
  assign good_now     = packet_end & ~bad_signature & ~end_bad_length & ~bad_crc;

  // ==========================================================================
  // Staging
  // ==========================================================================

  logic [6:0]  stage_code [8];
  logic [11:0] stage_value [8];
  logic [6:0]  address_code;

  // Addresses past 0x07f get a code that matches no register. Data bits 23:12
  // select nothing in the map, so they are covered by the CRC but not kept.
  assign address_code = (word_data[11:7] == 5'd0) ? word_data[6:0] : CODE_NONE;

  always_ff @(posedge clk) begin
    if (packet_next && phase == PHASE_WRITE && field == 2'd0) begin
      stage_code[slot] <= address_code;
    end
    if (packet_next && phase == PHASE_WRITE && field == 2'd2) begin
      stage_value[slot] <= word_data;
    end
  end

  // ==========================================================================
  // Commit
  // ==========================================================================

  logic        commit_busy;
  logic [2:0]  commit_slot;
  logic [2:0]  commit_last;
  logic        write_enable;
  logic [2:0]  write_slot;
  logic [2:0]  next_slot;
  logic [6:0]  write_code;
  logic [11:0] write_value;
  logic        load_in_force;

  // The first write goes out on the edge that ends the packet, so eight
  // writes end eight cycles after the tick on which sen_lv fell.
  assign write_enable = commit_busy | good_now;
  assign write_slot   = commit_busy ? commit_slot : 3'd0;

  // Each write's code and value are read from staging one cycle ahead, so
  // that the shadows' clock gate enables decode a register. The slot read is
  // the one after a write in progress, else slot 0. A packet ends at least
  // eight words after the one before, and a commit is done by then, so a
  // commit's first write always finds slot 0 read.
  assign next_slot = commit_busy ? commit_slot + 3'd1 : (good_now ? 3'd1 : 3'd0);

  always_ff @(posedge clk) begin
    write_code  <= stage_code[next_slot];
    write_value <= stage_value[next_slot];
  end

  // Read-ahead check
  always_ff @(posedge clk) begin
    if (rst_n && write_enable) begin
      assert (write_code == stage_code[write_slot] && write_value == stage_value[write_slot]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_busy <= 1'b0;
      commit_slot <= '0;
      commit_last <= '0;
    end else if (good_now) begin
      commit_busy <= last_slot != 3'd0;
      commit_slot <= 3'd1;
      commit_last <= last_slot;
    end else if (commit_busy) begin
      commit_busy <= commit_slot != commit_last;
      commit_slot <= commit_slot + 3'd1;
    end
  end

  // ==========================================================================
  // Shadow registers
  // ==========================================================================

  logic [9:0]  width_shadow;
  logic [9:0]  height_shadow;
  logic [7:0]  hdr_ratio_shadow;
  logic [11:0] sat_knee_shadow;
  logic [2:0]  sat_shift_shadow;
  logic [2:0]  motion_shift_shadow;
  logic [11:0] line_delay_shadow;
  logic [11:0] compand_shadow [8];
  logic [11:0] noise_shadow [33];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      width_shadow        <= RESET_WIN_WIDTH;
      height_shadow       <= RESET_WIN_HEIGHT;
      hdr_ratio_shadow    <= RESET_HDR_RATIO;
      sat_knee_shadow     <= RESET_SAT_KNEE;
      sat_shift_shadow    <= RESET_SAT_SHIFT;
      motion_shift_shadow <= RESET_MOTION_SHIFT;
      line_delay_shadow   <= RESET_LINE_DELAY;
      for (int s = 0; s < 8; s++) begin
        compand_shadow[s] <= 12'(512 * s);
      end
      for (int i = 0; i < 33; i++) begin
        noise_shadow[i] <= 12'(64 + 16 * i);
      end
    end else if (write_enable) begin
      case (write_code)
        CODE_WIN_WIDTH:    width_shadow        <= write_value[11:2];
        CODE_WIN_HEIGHT:   height_shadow       <= write_value[11:2];
        CODE_HDR_RATIO:    hdr_ratio_shadow    <= write_value[7:0];
        CODE_SAT_KNEE:     sat_knee_shadow     <= write_value;
        CODE_SAT_SHIFT:    sat_shift_shadow    <= write_value[2:0];
        CODE_MOTION_SHIFT: motion_shift_shadow <= write_value[2:0];
        CODE_LINE_DELAY:   line_delay_shadow   <= write_value;
        default:           ;
      endcase
      for (int s = 0; s < 8; s++) begin
        if (write_code == CODE_COMPAND + 7'(s)) begin
          compand_shadow[s] <= write_value;
        end
      end
      for (int i = 0; i < 33; i++) begin
        if (write_code == CODE_NOISE + 7'(i)) begin
          noise_shadow[i] <= write_value;
        end
      end
    end
  end

  // Memory test request, an action taken at the commit write
  assign test_request        = write_enable & (write_code == CODE_MEM_TEST) & write_value[0];
  assign test_request_inject = write_value[7:4];

  // ==========================================================================
  // Registers in force
  // ==========================================================================

  logic [9:0]  width_in_force;
  logic [9:0]  height_in_force;
  logic [11:0] compand_in_force [8];
  logic [11:0] noise_in_force [33];

  // A frame start during a commit keeps the whole set in force. On the edge
  // that begins a commit the shadows are still whole, so they are loaded.
  assign load_in_force = frame_start_now & ~commit_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      width_in_force  <= RESET_WIN_WIDTH;
      height_in_force <= RESET_WIN_HEIGHT;
      hdr_ratio       <= RESET_HDR_RATIO;
      sat_knee        <= RESET_SAT_KNEE;
      sat_shift       <= RESET_SAT_SHIFT;
      motion_shift    <= RESET_MOTION_SHIFT;
      line_delay      <= RESET_LINE_DELAY;
      for (int s = 0; s < 8; s++) begin
        compand_in_force[s] <= 12'(512 * s);
      end
      for (int i = 0; i < 33; i++) begin
        noise_in_force[i] <= 12'(64 + 16 * i);
      end
    end else if (load_in_force) begin
      width_in_force  <= width_shadow;
      height_in_force <= height_shadow;
      hdr_ratio       <= hdr_ratio_shadow;
      sat_knee        <= sat_knee_shadow;
      sat_shift       <= sat_shift_shadow;
      motion_shift    <= motion_shift_shadow;
      line_delay      <= line_delay_shadow;
      for (int s = 0; s < 8; s++) begin
        compand_in_force[s] <= compand_shadow[s];
      end
      for (int i = 0; i < 33; i++) begin
        noise_in_force[i] <= noise_shadow[i];
      end
    end
  end

  assign win_width  = {width_in_force, 2'b00};
  assign win_height = {height_in_force, 2'b00};

  for (genvar s = 0; s < 8; s++) begin : g_compand
    assign compand_knee[s*12 +: 12] = compand_in_force[s];
  end

  for (genvar i = 0; i < 33; i++) begin : g_noise
    assign noise_table[i*12 +: 12] = noise_in_force[i];
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  logic [2:0]  error_collect;
  logic [11:0] good_collect;
  logic [2:0]  error_sum;
  logic [11:0] good_sum;

  // Events on the frame-start tick itself count toward the frame it starts
  assign error_sum = error_collect | error_now;
  assign good_sum  = (good_now && good_collect != 12'hfff) ? good_collect + 12'd1 : good_collect;

  // The frame number starts at 4095 so that the first frame start shows 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_frame  <= 12'hfff;
      status_errors <= '0;
      status_good   <= '0;
      error_collect <= '0;
      good_collect  <= '0;
    end else if (frame_start_now) begin
      status_frame  <= status_frame + 12'd1;
      status_errors <= error_sum;
      status_good   <= good_sum;
      error_collect <= '0;
      good_collect  <= '0;
    end else begin
      error_collect <= error_sum;
      good_collect  <= good_sum;
    end
  end

  // A frame start that finds a commit in progress, or one beginning on its
  // own edge, leaves the packet to the next frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_deferred <= 1'b0;
    end else if (frame_start_now) begin
      status_deferred <= write_enable;
    end
  end

endmodule
