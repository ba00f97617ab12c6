// ============================================================================
// rmsc_linebuf.sv : row sequencing, line buffers and windows
// ============================================================================

module rmsc_linebuf (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             input_ok,
  input  logic             tick,
  input  logic [11:0]      tick_data,
  input  logic             tick_lv,
  input  logic             tick_fv,
  input  logic             tick_line_start,
  input  logic             frame_start,
  input  logic [11:0]      win_width,
  input  logic [11:0]      win_height,
  output logic             raw_valid,
  output logic [25*12-1:0] raw_window,
  output logic             raw_row_odd,
  output logic             raw_col_odd,
  output logic             ghost_in_frame,
  input  logic             ghost_valid,
  input  logic [3:0]       ghost,
  output logic             gf_valid,
  output logic [3:0]       gf,
  input  logic             fused_valid,
  input  logic [15:0]      fused,
  output logic             fwin_valid,
  output logic [25*16-1:0] fused_window,
  output logic [1:0]       fwin_row_mod4,
  output logic [1:0]       fwin_col_mod4,
  output logic             sched_status,
  output logic             sched_row,
  output logic             sched_last,
  input  logic             test_mode,
  input  logic [8:0]       test_control,
  input  logic [9:0]       test_inject,
  output logic [9:0]       test_fail,
  output logic             access_done
);

  // Each row buffer runs on its own copy of the tick stream. The raw rows
  // take the ticks as they arrive, the weight rows so that a ghost weight
  // lands in their stage 4, the fused rows so that a fused pixel lands in
  // their stage 2. Gf leaves rmsc_weight one cycle after its ghost weight,
  // so FUSION_GF_LATENCY must exceed FUSION_GHOST_LATENCY.
  localparam int WEIGHT_STAGE = 1 + rmsc_pkg::FUSION_GHOST_LATENCY;
  localparam int FUSED_STAGE  = 3 + rmsc_pkg::FUSION_LATENCY;
  localparam int GF_DELAY     = rmsc_pkg::FUSION_GF_LATENCY - rmsc_pkg::FUSION_GHOST_LATENCY - 1;

  // ==========================================================================
  // Row sequencing
  // ==========================================================================

  // Passes 0 to H-1 follow the frame's line starts, passes H to H+3 the next
  // four line starts (flush rows). In pass r the raw window is centred on
  // row r-2 and the fused window on row r-4.
  logic        frame_open;
  logic        row_started;
  logic        flush;
  logic [11:0] row;
  logic        pass_start;
  logic        first_pass;
  logic [11:0] row_next;
  logic        flush_next;
  logic        last_pass;

  assign pass_start = input_ok & tick & tick_line_start & (frame_open | frame_start);
  assign first_pass = frame_start | ~row_started;
  assign row_next   = first_pass ? 12'd0 : row + 12'd1;
  assign flush_next = ~first_pass & (flush | (row_next == win_height));
  assign last_pass  = flush_next & (row_next[1:0] == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open   <= 1'b0;
      row_started  <= 1'b0;
      flush        <= 1'b0;
      row          <= 12'd0;
      sched_status <= 1'b0;
      sched_row    <= 1'b0;
      sched_last   <= 1'b0;
    end else if (!input_ok) begin
      frame_open   <= 1'b0;
      row_started  <= 1'b0;
      sched_status <= 1'b0;
      sched_row    <= 1'b0;
      sched_last   <= 1'b0;
    end else begin
      sched_status <= pass_start & (row_next == 12'd3);
      sched_row    <= pass_start & (row_next[11:2] != 10'd0);
      sched_last   <= pass_start & last_pass;
      if (pass_start) begin
        frame_open  <= ~last_pass;
        row_started <= 1'b1;
        flush       <= flush_next;
        row         <= row_next;
      end else if (frame_start) begin
        frame_open  <= 1'b1;
        row_started <= 1'b0;
      end
    end
  end

  // Pass settings, taken by each row buffer at its own delayed row start.
  // H is a multiple of 4, so in flush pass H+f the low row bits equal f.
  logic       row_small;
  logic [2:0] row_low;

  assign row_small = row[11:3] == 9'd0;
  assign row_low   = row[2:0];

  logic       raw_top_live;
  logic       raw_top_swap;
  logic       raw_write;
  logic       raw_window_on;
  logic       raw_ghost_row;
  logic       fused_top_live;
  logic       fused_top_swap;
  logic       fused_write;
  logic       fused_window_on;
  logic       weight_write;
  logic       weight_above;

  // Raw rows: write r <= H-1, windows 1 <= r <= H+1, ghost row r-1 <= H-1
  assign raw_top_live  = row_small & (row_low == 3'd2);
  assign raw_top_swap  = row_small & (row_low == 3'd3);
  assign raw_write     = row_started & ~flush;
  assign raw_window_on = row_started & ~(row_small & (row_low == 3'd0)) & (~flush | ~row_low[1]);
  assign raw_ghost_row = ~flush | (row_low[1:0] == 2'd0);

  // Fused rows: row c = r-2, write 0 <= c <= H-1, windows 2 <= c <= H+1
  assign fused_top_live  = row_small & (row_low == 3'd4);
  assign fused_top_swap  = row_small & (row_low == 3'd5);
  assign fused_write     = row_started & ~(row_small & (row_low < 3'd2)) & (~flush | ~row_low[1]);
  assign fused_window_on = row_started & ~(row_small & (row_low < 3'd4));

  // Weight rows: write row r-1 for 1 <= r <= H, row c-1 in the frame for r >= 3
  assign weight_write = row_started & ~(row_small & (row_low == 3'd0)) & (~flush | (row_low[1:0] == 2'd0));
  assign weight_above = ~(row_small & (row_low < 3'd3));

  // ==========================================================================
  // Tick delay line
  // ==========================================================================

  logic [FUSED_STAGE:1] tick_delay;
  logic [FUSED_STAGE:1] start_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_delay  <= '0;
      start_delay <= '0;
    end else begin
      tick_delay  <= {tick_delay[FUSED_STAGE-1:1], tick};
      start_delay <= {start_delay[FUSED_STAGE-1:1], pass_start};
    end
  end

  // ==========================================================================
  // End of the frame's accesses
  // ==========================================================================

  // Once the frame is closed and no row start is left in the delay line,
  // the last pass has issued its last access when every row buffer is idle
  logic raw_idle;
  logic weight_idle;
  logic fused_idle;

  assign access_done = ~frame_open & ~frame_start & ~|start_delay & raw_idle & weight_idle & fused_idle;

  // Raw pixels reach the packing register two cycles after their tick
  logic [11:0] pixel_1;
  logic [11:0] pixel_2;

  always_ff @(posedge clk) begin
    if (tick) begin
      pixel_1 <= tick_data;
    end
    if (tick_delay[1]) begin
      pixel_2 <= pixel_1;
    end
  end

  // ==========================================================================
  // Raw rows
  // ==========================================================================

  logic [3:0]       raw_enable;
  logic             raw_write_enable;
  logic [8:0]       raw_addr;
  logic [59:0]      raw_wdata;
  logic [63:0]      raw_rdata [4];
  logic [1:0]       raw_tag;
  logic [1:0]       raw_column;
  logic             raw_last;

  rmsc_rows #(
    .PIXEL_BITS   (12),
    .WORD_PIXELS  (5),
    .LAG          (0),
    .FIRST_WINDOW (-1)
  ) u_raw_rows (
    .clk           (clk),
    .rst_n         (rst_n),
    .input_ok      (input_ok),
    .width         (win_width),
    .column_tick   (tick),
    .row_start     (pass_start),
    .pass_base     (row_low[1:0]),
    .pass_top_live (raw_top_live),
    .pass_top_swap (raw_top_swap),
    .pass_write    (raw_write),
    .pass_window   (raw_window_on),
    .pass_tag      ({raw_ghost_row, row_low[0]}),
    .pack_valid    (tick_delay[2]),
    .pack_data     (pixel_2),
    .sram_enable   (raw_enable),
    .sram_write    (raw_write_enable),
    .sram_addr     (raw_addr),
    .sram_wdata    (raw_wdata),
    .sram_rdata    ({raw_rdata[3][59:0], raw_rdata[2][59:0], raw_rdata[1][59:0], raw_rdata[0][59:0]}),
    .window_valid  (raw_valid),
    .window        (raw_window),
    .window_tag    (raw_tag),
    .window_column (raw_column),
    .window_last   (raw_last),
    .idle          (raw_idle)
  );

  assign raw_row_odd    = raw_tag[0];
  assign raw_col_odd    = raw_column[0];
  assign ghost_in_frame = raw_tag[1] & ~raw_last;

  rmsc_sram_512x64 u_raw0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .enable       (raw_enable[0]),
    .write        (raw_write_enable),
    .addr         (raw_addr),
    .wdata        ({4'd0, raw_wdata}),
    .rdata        (raw_rdata[0]),
    .test_control (test_control),
    .test_inject  (test_inject[0]),
    .test_fail    (test_fail[0])
  );

  rmsc_sram_512x64 u_raw1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .enable       (raw_enable[1]),
    .write        (raw_write_enable),
    .addr         (raw_addr),
    .wdata        ({4'd0, raw_wdata}),
    .rdata        (raw_rdata[1]),
    .test_control (test_control),
    .test_inject  (test_inject[1]),
    .test_fail    (test_fail[1])
  );

  rmsc_sram_512x64 u_raw2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .enable       (raw_enable[2]),
    .write        (raw_write_enable),
    .addr         (raw_addr),
    .wdata        ({4'd0, raw_wdata}),
    .rdata        (raw_rdata[2]),
    .test_control (test_control),
    .test_inject  (test_inject[2]),
    .test_fail    (test_fail[2])
  );

  rmsc_sram_512x64 u_raw3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .enable       (raw_enable[3]),
    .write        (raw_write_enable),
    .addr         (raw_addr),
    .wdata        ({4'd0, raw_wdata}),
    .rdata        (raw_rdata[3]),
    .test_control (test_control),
    .test_inject  (test_inject[3]),
    .test_fail    (test_fail[3])
  );

  // ==========================================================================
  // Weight rows and filter
  // ==========================================================================

  logic [1:0]  weight_enable;
  logic        weight_write_enable;
  logic [7:0]  weight_addr;
  logic [31:0] weight_wdata;
  logic [31:0] weight_rdata [2];
  logic [35:0] filter_weights;
  logic        filter_valid;
  logic [3:0]  filter_gf;

  rmsc_weight_rows #(
    .LAG (2)
  ) u_weight_rows (
    .clk            (clk),
    .rst_n          (rst_n),
    .input_ok       (input_ok),
    .width          (win_width),
    .column_tick    (tick_delay[WEIGHT_STAGE]),
    .row_start      (start_delay[WEIGHT_STAGE]),
    .pass_centre    (row_low[0]),
    .pass_read      (raw_window_on),
    .pass_write     (weight_write),
    .pass_above     (weight_above),
    .ghost_valid    (ghost_valid),
    .ghost          (ghost),
    .sram_enable    (weight_enable),
    .sram_write     (weight_write_enable),
    .sram_addr      (weight_addr),
    .sram_wdata     (weight_wdata),
    .sram_rdata     ({weight_rdata[1], weight_rdata[0]}),
    .filter_weights (filter_weights),
    .idle           (weight_idle)
  );

  rmsc_sram_256x32 u_weight0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .enable       (weight_enable[0]),
    .write        (weight_write_enable),
    .addr         (weight_addr),
    .wdata        (weight_wdata),
    .rdata        (weight_rdata[0]),
    .test_control (test_control),
    .test_inject  (test_inject[8]),
    .test_fail    (test_fail[8])
  );

  rmsc_sram_256x32 u_weight1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .enable       (weight_enable[1]),
    .write        (weight_write_enable),
    .addr         (weight_addr),
    .wdata        (weight_wdata),
    .rdata        (weight_rdata[1]),
    .test_control (test_control),
    .test_inject  (test_inject[9]),
    .test_fail    (test_fail[9])
  );

  rmsc_weight u_weight_filter (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (ghost_valid),
    .weights   (filter_weights),
    .out_valid (filter_valid),
    .gf        (filter_gf)
  );

  // Align Gf with the fusion pipeline
  if (GF_DELAY == 0) begin : g_gf_direct
    assign gf_valid = filter_valid;
    assign gf       = filter_gf;
  end else begin : g_gf_delay
    logic       valid_delay [GF_DELAY];
    logic [3:0] gf_delay [GF_DELAY];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int i = 0; i < GF_DELAY; i++) begin
          valid_delay[i] <= 1'b0;
        end
      end else begin
        valid_delay[0] <= filter_valid;
        for (int i = 1; i < GF_DELAY; i++) begin
          valid_delay[i] <= valid_delay[i-1];
        end
      end
    end

    always_ff @(posedge clk) begin
      gf_delay[0] <= filter_gf;
      for (int i = 1; i < GF_DELAY; i++) begin
        gf_delay[i] <= gf_delay[i-1];
      end
    end

    assign gf_valid = valid_delay[GF_DELAY-1];
    assign gf       = gf_delay[GF_DELAY-1];
  end

  // ==========================================================================
  // Fused rows
  // ==========================================================================

  logic [3:0]  fused_enable;
  logic        fused_write_enable;
  logic [8:0]  fused_addr;
  logic [63:0] fused_wdata;
  logic [63:0] fused_rdata [4];

  rmsc_rows #(
    .PIXEL_BITS   (16),
    .WORD_PIXELS  (4),
    .LAG          (3),
    .FIRST_WINDOW (0)
  ) u_fused_rows (
    .clk           (clk),
    .rst_n         (rst_n),
    .input_ok      (input_ok),
    .width         (win_width),
    .column_tick   (tick_delay[FUSED_STAGE]),
    .row_start     (start_delay[FUSED_STAGE]),
    .pass_base     (row_low[1:0] + 2'd2),
    .pass_top_live (fused_top_live),
    .pass_top_swap (fused_top_swap),
    .pass_write    (fused_write),
    .pass_window   (fused_window_on),
    .pass_tag      (row_low[1:0]),
    .pack_valid    (fused_valid),
    .pack_data     (fused),
    .sram_enable   (fused_enable),
    .sram_write    (fused_write_enable),
    .sram_addr     (fused_addr),
    .sram_wdata    (fused_wdata),
    .sram_rdata    ({fused_rdata[3], fused_rdata[2], fused_rdata[1], fused_rdata[0]}),
    .window_valid  (fwin_valid),
    .window        (fused_window),
    .window_tag    (fwin_row_mod4),
    .window_column (fwin_col_mod4),
    .window_last   (),
    .idle          (fused_idle)
  );

  rmsc_sram_512x64 u_fused0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .enable       (fused_enable[0]),
    .write        (fused_write_enable),
    .addr         (fused_addr),
    .wdata        (fused_wdata),
    .rdata        (fused_rdata[0]),
    .test_control (test_control),
    .test_inject  (test_inject[4]),
    .test_fail    (test_fail[4])
  );

  rmsc_sram_512x64 u_fused1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .enable       (fused_enable[1]),
    .write        (fused_write_enable),
    .addr         (fused_addr),
    .wdata        (fused_wdata),
    .rdata        (fused_rdata[1]),
    .test_control (test_control),
    .test_inject  (test_inject[5]),
    .test_fail    (test_fail[5])
  );

  rmsc_sram_512x64 u_fused2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .enable       (fused_enable[2]),
    .write        (fused_write_enable),
    .addr         (fused_addr),
    .wdata        (fused_wdata),
    .rdata        (fused_rdata[2]),
    .test_control (test_control),
    .test_inject  (test_inject[6]),
    .test_fail    (test_fail[6])
  );

  rmsc_sram_512x64 u_fused3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .enable       (fused_enable[3]),
    .write        (fused_write_enable),
    .addr         (fused_addr),
    .wdata        (fused_wdata),
    .rdata        (fused_rdata[3]),
    .test_control (test_control),
    .test_inject  (test_inject[7]),
    .test_fail    (test_fail[7])
  );

endmodule
