// ============================================================================
// rmsc_core.sv : core units, resets and macros
// ============================================================================

module rmsc_core #(
  parameter int REMOSAIC_DIRS = 4
) (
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

  // Resets
  logic core_rst_n;
  logic fifo_wr_rst_n;
  logic fifo_rd_rst_n;
  logic both_rst_n;

  assign both_rst_n = rst_n & pclk_rst_n;

  rmsc_reset_sync u_core_rst_sync (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  // Either reset empties both sides of the input FIFO. pclk_rst_n reaches
  // the write side on the third PCLK_IN edge, after the read side has
  // stopped on the second or third CORE_CLK edge, so the read side never
  // sees the write pointer return to 0 or an entry rewritten.
  rmsc_reset_sync_edge #(
    .HOLD (1'b1)
  ) u_fifo_wr_rst_sync (
    .clk        (pclk),
    .rst_n      (rst_n),
    .sync_rst_n (pclk_rst_n),
    .test_mode  (test_mode),
    .test_rst_n (both_rst_n),
    .rst_n_sync (fifo_wr_rst_n)
  );

  // The read side and every CORE_CLK unit take this reset as input_ok,
  // most of them as synchronous data, so it must fall on a CORE_CLK edge
  // as well as rise on one
  rmsc_reset_sync_edge u_fifo_rd_rst_sync (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .sync_rst_n (pclk_rst_n),
    .test_mode  (test_mode),
    .test_rst_n (both_rst_n),
    .rst_n_sync (fifo_rd_rst_n)
  );

  // Input capture and FIFO
  logic        word_valid;
  logic [11:0] word_data;
  logic        word_lv;
  logic        word_fv;
  logic        word_line_start;

  rmsc_capture u_capture (
    .pclk            (pclk),
    .wr_rst_n        (fifo_wr_rst_n),
    .clk             (core_clk),
    .rd_rst_n        (fifo_rd_rst_n),
    .sen_data        (sen_data),
    .sen_lv          (sen_lv),
    .sen_fv          (sen_fv),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_lv         (word_lv),
    .word_fv         (word_fv),
    .word_line_start (word_line_start)
  );

  // Packet parser and registers
  logic             tick;
  logic [11:0]      tick_data;
  logic             tick_lv;
  logic             tick_fv;
  logic             tick_line_start;
  logic             frame_start;
  logic [11:0]      win_width;
  logic [11:0]      win_height;
  logic [7:0]       hdr_ratio;
  logic [11:0]      sat_knee;
  logic [2:0]       sat_shift;
  logic [2:0]       motion_shift;
  logic [11:0]      line_delay;
  logic [8*12-1:0]  compand_knee;
  logic [33*12-1:0] noise_table;
  logic [11:0]      status_frame;
  logic [2:0]       status_errors;
  logic [11:0]      status_good;
  logic             status_deferred;
  logic             test_active;
  logic             frame_begin;
  logic             frame_drop;
  logic             test_request;
  logic [3:0]       test_request_inject;

  rmsc_config u_config (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .input_ok        (fifo_rd_rst_n),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_lv         (word_lv),
    .word_fv         (word_fv),
    .word_line_start (word_line_start),
    .tick            (tick),
    .tick_data       (tick_data),
    .tick_lv         (tick_lv),
    .tick_fv         (tick_fv),
    .tick_line_start (tick_line_start),
    .frame_start     (frame_start),
    .win_width       (win_width),
    .win_height      (win_height),
    .hdr_ratio       (hdr_ratio),
    .sat_knee        (sat_knee),
    .sat_shift       (sat_shift),
    .motion_shift    (motion_shift),
    .line_delay      (line_delay),
    .compand_knee    (compand_knee),
    .noise_table     (noise_table),
    .status_frame    (status_frame),
    .status_errors   (status_errors),
    .status_good     (status_good),
    .status_deferred (status_deferred),
    .test_active     (test_active),
    .frame_begin     (frame_begin),
    .frame_drop      (frame_drop),
    .test_request    (test_request),
    .test_request_inject (test_request_inject)
  );

  // Line buffers and windows
  logic              raw_valid;
  logic [25*12-1:0]  raw_window;
  logic              raw_row_odd;
  logic              raw_col_odd;
  logic              ghost_in_frame;
  logic              ghost_valid;
  logic [3:0]        ghost;
  logic              gf_valid;
  logic [3:0]        gf;
  logic              fused_valid;
  logic [15:0]       fused;
  logic              fwin_valid;
  logic [25*16-1:0]  fused_window;
  logic [1:0]        fwin_row_mod4;
  logic [1:0]        fwin_col_mod4;
  logic              sched_status;
  logic              sched_row;
  logic              sched_last;
  logic [8:0]        test_control;
  logic [9:0]        test_inject;
  logic [9:0]        test_fail;
  logic              access_done;

  rmsc_linebuf u_linebuf (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .input_ok        (fifo_rd_rst_n),
    .tick            (tick),
    .tick_data       (tick_data),
    .tick_lv         (tick_lv),
    .tick_fv         (tick_fv),
    .tick_line_start (tick_line_start),
    .frame_start     (frame_start),
    .win_width       (win_width),
    .win_height      (win_height),
    .raw_valid       (raw_valid),
    .raw_window      (raw_window),
    .raw_row_odd     (raw_row_odd),
    .raw_col_odd     (raw_col_odd),
    .ghost_in_frame  (ghost_in_frame),
    .ghost_valid     (ghost_valid),
    .ghost           (ghost),
    .gf_valid        (gf_valid),
    .gf              (gf),
    .fused_valid     (fused_valid),
    .fused           (fused),
    .fwin_valid      (fwin_valid),
    .fused_window    (fused_window),
    .fwin_row_mod4   (fwin_row_mod4),
    .fwin_col_mod4   (fwin_col_mod4),
    .sched_status    (sched_status),
    .sched_row       (sched_row),
    .sched_last      (sched_last),
    .test_mode       (test_mode),
    .test_control    (test_control),
    .test_inject     (test_inject),
    .test_fail       (test_fail),
    .access_done     (access_done)
  );

  // Memory self-test
  logic [11:0] status_memtest;
  logic [11:0] status_dropped;

  rmsc_memtest u_memtest (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .input_ok        (fifo_rd_rst_n),
    .request         (test_request),
    .request_inject  (test_request_inject),
    .frame_start_now (frame_begin),
    .frame_drop_now  (frame_drop),
    .access_done     (access_done),
    .fail            (test_fail),
    .active          (test_active),
    .control         (test_control),
    .inject          (test_inject),
    .status_memtest  (status_memtest),
    .status_dropped  (status_dropped)
  );

  // HDR fusion
  rmsc_fusion u_fusion (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .in_valid       (raw_valid),
    .raw_window     (raw_window),
    .row_odd        (raw_row_odd),
    .col_odd        (raw_col_odd),
    .ghost_in_frame (ghost_in_frame),
    .hdr_ratio      (hdr_ratio),
    .sat_knee       (sat_knee),
    .sat_shift      (sat_shift),
    .motion_shift   (motion_shift),
    .noise_table    (noise_table),
    .ghost_valid    (ghost_valid),
    .ghost          (ghost),
    .gf_valid       (gf_valid),
    .gf             (gf),
    .fused_valid    (fused_valid),
    .fused          (fused)
  );

  // Remosaic
  logic        pix_valid;
  logic [15:0] pix;

  rmsc_remosaic #(
    .REMOSAIC_DIRS (REMOSAIC_DIRS)
  ) u_remosaic (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .in_valid     (fwin_valid),
    .fused_window (fused_window),
    .row_mod4     (fwin_row_mod4),
    .col_mod4     (fwin_col_mod4),
    .out_valid    (pix_valid),
    .out_pixel    (pix)
  );

  // Output formatter
  rmsc_output u_output (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .pin_rst_n     (rst_n),
    .test_mode     (test_mode),
    .input_ok      (fifo_rd_rst_n),
    .pix_valid     (pix_valid),
    .pix           (pix),
    .sched_status  (sched_status),
    .sched_row     (sched_row),
    .sched_last    (sched_last),
    .frame_start   (frame_start),
    .win_width     (win_width),
    .win_height    (win_height),
    .hdr_ratio     (hdr_ratio),
    .line_delay    (line_delay),
    .compand_knee  (compand_knee),
    .status_frame  (status_frame),
    .status_errors (status_errors),
    .status_good   (status_good),
    .status_deferred (status_deferred),
    .status_memtest  (status_memtest),
    .status_dropped  (status_dropped),
    .remosaic_dirs (3'(REMOSAIC_DIRS)),
    .oclk          (oclk),
    .ser_data      (ser_data),
    .ser_lv        (ser_lv),
    .ser_fv        (ser_fv)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
