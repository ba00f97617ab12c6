// ============================================================================
// pipeline_figures_tb.sv : pipeline latencies and output FIFO bounds
// ============================================================================

`timescale 1ns / 1ps

module pipeline_figures_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int WIDE_WIDTH    = 1920;
  localparam int WIDE_PERIOD   = 2200;
  localparam int NARROW_WIDTH  = 64;
  localparam int NARROW_PERIOD = 200;
  localparam int MAX_ROWS      = 1024;
  localparam int RESET_DELAY   = 220;

  // LINE_DELAY values in force in the committed vectors. With 1920-pixel
  // rows they use 220 alone. The others come with rows of 16 to 64 pixels
  // and are run at 64, the width at which the FIFO holds the most of them.
  localparam int WIDE_DELAYS   [1] = '{220};
  localparam int NARROW_DELAYS [7] = '{170, 180, 190, 200, 210, 220, 230};

  real core_period = 8.503;
  real pclk_period;
  real pclk_phase = 0.25;
  int  sweep_low = 190;
  int  sweep_high = 262;
  int  sweep_repeat = 6;
  int  narrow_repeat = 2;
  int  require_delay = -1;

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic        core_clk   = 1'b0;
  logic        rst_n      = 1'b1;
  logic        pclk_rst_n = 1'b1;
  logic        pclk_in    = 1'b0;
  logic [11:0] sen_data   = '0;
  logic        sen_lv     = 1'b0;
  logic        sen_fv     = 1'b0;
  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic [4:0]  scan_in    = '0;
  wire         oclk;
  wire  [11:0] ser_data;
  wire         ser_lv;
  wire         ser_fv;
  wire  [4:0]  scan_out;

  ribwort_rmsc dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .pclk_rst_n (pclk_rst_n),
    .pclk_in    (pclk_in),
    .sen_data   (sen_data),
    .sen_lv     (sen_lv),
    .sen_fv     (sen_fv),
    .oclk       (oclk),
    .ser_data   (ser_data),
    .ser_lv     (ser_lv),
    .ser_fv     (ser_fv),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  bit started = 1'b0;

  initial begin : core_clock
    longint edge_count;
    wait (started);
    edge_count = 0;
    forever begin
      #((real'(edge_count) + 0.5) * core_period - $realtime) core_clk = 1'b1;
      #((real'(edge_count) + 1.0) * core_period - $realtime) core_clk = 1'b0;
      edge_count++;
    end
  end

  initial begin : pclk_clock
    longint edge_count;
    wait (started);
    edge_count = 1;
    forever begin
      #(pclk_phase + real'(edge_count) * pclk_period - $realtime) pclk_in = 1'b1;
      #(pclk_phase + (real'(edge_count) + 0.5) * pclk_period - $realtime) pclk_in = 1'b0;
      edge_count++;
    end
  end

  // ==========================================================================
  // Figures
  // ==========================================================================

  localparam int FIG_PIN_TICK    = 0;
  localparam int FIG_TICK_PULSE  = 1;
  localparam int FIG_TICK_WINDOW = 2;
  localparam int FIG_WINDOW_PIX  = 3;
  localparam int FIG_PIX_WRITE   = 4;
  localparam int FIG_T0          = 5;
  localparam int FIG_START       = 6;
  localparam int FIGURES         = 7;

  string figure_names [FIGURES] = '{
    "pin_to_tick", "tick_to_schedule", "tick_to_fused_window", "fused_window_to_remosaic",
    "remosaic_to_fifo_write", "t0", "start_after_line_delay"
  };

  real figure_min   [FIGURES];
  real figure_max   [FIGURES];
  int  figure_count [FIGURES];

  task automatic take(int figure, real cycles);
    if (figure_count[figure] == 0 || cycles < figure_min[figure]) figure_min[figure] = cycles;
    if (figure_count[figure] == 0 || cycles > figure_max[figure]) figure_max[figure] = cycles;
    figure_count[figure]++;
  endtask

  int error_count = 0;

  task automatic report(string message);
    error_count++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  // ==========================================================================
  // Sensor driver
  // ==========================================================================

  // Every word carries a tag, its PCLK_IN edge count, so that each tick can
  // be traced back to the edge that sampled it at the pins. Pixel values do
  // not change any timing.
  logic [11:0] word_tag = '0;
  real         tag_time [4096];
  bit          prev_lv = 1'b0;
  real         pin_line_times [$];
  real         last_pin_line = 0.0;
  real         pin_line_period = 0.0;

  task automatic send(bit fv, bit lv);
    @(negedge pclk_in);
    sen_fv   = fv;
    sen_lv   = lv;
    sen_data = word_tag;
    word_tag++;
  endtask

  task automatic blank(int words);
    repeat (words) send(1'b0, 1'b0);
  endtask

  task automatic send_row(int width, int period);
    for (int i = 0; i < period; i++) send(1'b1, i < width);
  endtask

  // Pin references
  always @(posedge pclk_in) begin
    tag_time[sen_data] = $realtime;
    if (sen_fv && sen_lv && !prev_lv) begin
      if (last_pin_line > 0.0) pin_line_period = $realtime - last_pin_line;
      last_pin_line = $realtime;
      pin_line_times.push_back($realtime);
    end
    prev_lv = sen_lv;
  end

  // ==========================================================================
  // Core probes
  // ==========================================================================

  // Each event is dated to the CORE_CLK rising edge after which its signal
  // is high. Signals are sampled on the falling edge so that no probe races
  // the design's own updates.
  real rise_time = 0.0;

  always @(posedge core_clk) rise_time = $realtime;

  wire        probe_tick       = dut.u_core.tick;
  wire        probe_line_start = dut.u_core.tick_line_start;
  wire [11:0] probe_tag        = dut.u_core.tick_data;
  wire        probe_status     = dut.u_core.sched_status;
  wire        probe_row        = dut.u_core.sched_row;
  wire        probe_window     = dut.u_core.fwin_valid;
  wire        probe_pixel      = dut.u_core.pix_valid;
  wire        probe_armed      = dut.u_core.u_output.armed;
  wire        probe_write      = dut.u_core.u_output.u_fifo.write;
  wire        probe_read       = dut.u_core.u_output.u_fifo.read;
  wire [7:0]  probe_count      = dut.u_core.u_output.u_fifo.fifo_count;
  wire        probe_empty      = dut.u_core.u_output.u_fifo.empty;
  wire [11:0] probe_delay      = dut.u_core.line_delay;

  // Line state
  real line_tick_time = 0.0;
  real line_pin_time = 0.0;
  real pulse_time = 0.0;
  bit  window_wait = 1'b0;
  bit  write_wait = 1'b0;
  int  write_misses = 0;
  real window_times [$];
  real pixel_times [$];
  real output_pin_times [$];
  int  output_delays [$];

  // Output rows in schedule order over the run
  int  rows_scheduled = 0;
  int  row_delay    [MAX_ROWS];
  int  row_width    [MAX_ROWS];
  bit  row_underrun [MAX_ROWS];
  bit  row_overflow [MAX_ROWS];
  int  row_reads    [MAX_ROWS];
  int  write_row = 0;
  int  write_index = 0;
  int  read_row = 0;
  int  read_index = 0;
  int  frame_width = WIDE_WIDTH;
  bit  fifo_dirty = 1'b0;
  bit  delay_taken = 1'b0;

  always @(negedge core_clk) begin
    if (rst_n) begin

      // Word at the pins to its tick
      if (probe_tick) take(FIG_PIN_TICK, (rise_time - tag_time[probe_tag]) / core_period);

      // Line start
      if (probe_tick && probe_line_start) begin
        if (write_wait) write_misses++;
        write_wait = 1'b0;
        window_wait = 1'b1;
        line_tick_time = rise_time;
        // A flush line start has no pin edge and counts from the last one
        // at the line period, as the chip testbench does.
        if (pin_line_times.size() > 0) line_pin_time = pin_line_times.pop_front();
        else line_pin_time += pin_line_period;
      end

      // The start queue takes LINE_DELAY on the edge after the pulse, so
      // the next row's value is forced one cycle after the pulse is seen.
      if (delay_taken) next_delay();
      delay_taken = probe_row;

      // Schedule pulse
      if (probe_status || probe_row) begin
        pulse_time = rise_time;
        take(FIG_TICK_PULSE, (rise_time - line_tick_time) / core_period);
        output_pin_times.push_back(line_pin_time);
        output_delays.push_back(int'(probe_delay));
      end
      if (probe_status) begin
        if (probe_count != 8'd0) fifo_dirty = 1'b1;
        write_row = rows_scheduled;
        write_index = 0;
        read_row = rows_scheduled;
        read_index = 0;
      end
      if (probe_row) begin
        write_wait = 1'b1;
        if (rows_scheduled < MAX_ROWS) begin
          row_delay[rows_scheduled] = int'(probe_delay);
          row_width[rows_scheduled] = frame_width;
          rows_scheduled++;
        end
      end

      // Fused windows and remosaic output
      if (probe_window) begin
        if (window_wait) take(FIG_TICK_WINDOW, (rise_time - line_tick_time) / core_period);
        window_wait = 1'b0;
        window_times.push_back(rise_time);
      end
      if (probe_pixel) begin
        if (window_times.size() > 0) take(FIG_WINDOW_PIX, (rise_time - window_times.pop_front()) / core_period);
        if (probe_armed) pixel_times.push_back(rise_time);
      end

      // Output FIFO writes
      if (probe_write) begin
        if (pixel_times.size() > 0) take(FIG_PIX_WRITE, (rise_time - pixel_times.pop_front()) / core_period);
        if (write_wait) take(FIG_T0, (rise_time - pulse_time) / core_period);
        write_wait = 1'b0;
      end

      // Overflow and underrun, the conditions of the FIFO's own assertions
      if (probe_write && !probe_read && probe_count == 8'd136 && write_row < MAX_ROWS)
        row_overflow[write_row] = 1'b1;
      if (probe_read && probe_empty && !probe_write && read_row < MAX_ROWS)
        row_underrun[read_row] = 1'b1;

      // Rows follow each other in the FIFO, one frame width each
      if (probe_write) begin
        write_index++;
        if (write_index == frame_width) begin
          write_row++;
          write_index = 0;
        end
      end
      if (probe_read) begin
        if (read_row < MAX_ROWS) row_reads[read_row]++;
        read_index++;
        if (read_index == frame_width) begin
          read_row++;
          read_index = 0;
        end
      end
    end
  end

  // Output line start, at the OCLK edge that samples the first pixel
  bit prev_ser_lv = 1'b0;

  always @(posedge oclk or negedge oclk) begin
    if (rst_n && ser_lv && !prev_ser_lv) begin
      if (output_pin_times.size() > 0)
        take(FIG_START, ($realtime - output_pin_times.pop_front()) / core_period
                        - real'(output_delays.pop_front()));
      else
        report("output line with no schedule pulse");
    end
    prev_ser_lv = ser_lv;
  end

  // ==========================================================================
  // LINE_DELAY plan
  // ==========================================================================

  // One value for each output row in schedule order
  int plan [$];
  int plan_index = 0;
  logic [11:0] forced_delay = 12'(RESET_DELAY);

  task automatic next_delay();
    if (plan_index < plan.size()) begin
      forced_delay = 12'(plan[plan_index]);
      plan_index++;
    end
  endtask

  // A value passes at a width when every row run with it was read whole
  // with no underrun or overflow
  function automatic bit delay_passes(int delay, int width, output bit tried);
    tried = 1'b0;
    delay_passes = 1'b1;
    for (int row = 0; row < rows_scheduled; row++) begin
      if (row_delay[row] == delay && row_width[row] == width) begin
        tried = 1'b1;
        if (row_underrun[row] || row_overflow[row] || row_reads[row] != width) delay_passes = 1'b0;
      end
    end
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : main
    int    wide_rows;
    int    narrow_rows;
    int    window_low;
    int    window_high;
    int    t0;
    bit    tried;
    bit    passed;
    string results;

    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("phase=%f", pclk_phase));
    void'($value$plusargs("sweep_low=%d", sweep_low));
    void'($value$plusargs("sweep_high=%d", sweep_high));
    void'($value$plusargs("sweep_repeat=%d", sweep_repeat));
    void'($value$plusargs("narrow_repeat=%d", narrow_repeat));
    void'($value$plusargs("require_delay=%d", require_delay));
    pclk_period = 13.468 * core_period / 8.503;
    pclk_phase = pclk_phase * pclk_period;

    // Sweep at 1920 pixels, then the narrow vectors' values at 64 pixels
    for (int delay = sweep_low; delay <= sweep_high; delay++)
      repeat (sweep_repeat) plan.push_back(delay);
    wide_rows = plan.size();
    foreach (NARROW_DELAYS[i])
      repeat (narrow_repeat) plan.push_back(NARROW_DELAYS[i]);
    narrow_rows = plan.size() - wide_rows;
    if (wide_rows < 8 || sweep_low >= RESET_DELAY || sweep_high <= RESET_DELAY || plan.size() > MAX_ROWS)
      $fatal(1, "FIGURES FAIL: sweep %0d to %0d of %0d rows cannot be run", sweep_low, sweep_high, wide_rows);
    $display("CORE_CLK %0.3f ns, PCLK_IN %0.5f ns, %0d rows of %0d pixels, %0d rows of %0d pixels",
             core_period, pclk_period, wide_rows, WIDE_WIDTH, narrow_rows, NARROW_WIDTH);

    // The FIFO assertions would stop the run at the first row swept out of
    // bounds. Verilator turns every assertion off whatever scope is given,
    // and the bench checks the FIFO's conditions itself.
    $assertoff;

    started = 1;
    #1.0;
    rst_n = 1'b0;
    pclk_rst_n = 1'b0;
    #(200.0 + 0.37 * core_period - $realtime);
    rst_n = 1'b1;
    pclk_rst_n = 1'b1;
    blank(40);

    // Wide frame at the reset window. Rows 0 to 3 only fill the buffers and
    // the four flush rows give the last four output rows.
    next_delay();
    force dut.u_core.u_config.line_delay = forced_delay;
    for (int row = 0; row < wide_rows; row++) send_row(WIDE_WIDTH, WIDE_PERIOD);
    blank(6 * WIDE_PERIOD);
    if (rows_scheduled != wide_rows)
      report($sformatf("%0d of %0d rows of %0d pixels scheduled", rows_scheduled, wide_rows, WIDE_WIDTH));

    // Narrow frame, its width forced in place of a packet
    force dut.u_core.u_config.width_in_force = 10'(NARROW_WIDTH / 4);
    frame_width = NARROW_WIDTH;
    blank(2 * NARROW_PERIOD);
    for (int row = 0; row < narrow_rows; row++) send_row(NARROW_WIDTH, NARROW_PERIOD);
    blank(6 * NARROW_PERIOD);
    if (rows_scheduled != wide_rows + narrow_rows)
      report($sformatf("%0d of %0d rows of %0d pixels scheduled", rows_scheduled - wide_rows, narrow_rows,
                       NARROW_WIDTH));
    if (fifo_dirty) report("output FIFO not empty at a status line");
    if (write_misses > 0) report($sformatf("%0d rows scheduled with no FIFO write", write_misses));

    // Latency figures
    foreach (figure_names[i]) begin
      if (figure_count[i] == 0) begin
        report($sformatf("%s not measured", figure_names[i]));
      end else if (i == FIG_PIN_TICK || i == FIG_START) begin
        $display("FIGURE %s_min %0.2f", figure_names[i], figure_min[i]);
        $display("FIGURE %s_max %0.2f", figure_names[i], figure_max[i]);
      end else begin
        $display("FIGURE %s_min %0d", figure_names[i], $rtoi(figure_min[i] + 0.5));
        $display("FIGURE %s_max %0d", figure_names[i], $rtoi(figure_max[i] + 0.5));
      end
    end

    // Sweep, one line a value
    for (int delay = sweep_low; delay <= sweep_high; delay++) begin
      results = "";
      for (int row = 0; row < rows_scheduled; row++)
        if (row_delay[row] == delay && row_width[row] == WIDE_WIDTH)
          results = {results, row_underrun[row] ? " underrun" : row_overflow[row] ? " overflow" : " clean"};
      $display("LINE_DELAY %0d at %0d pixels:%s", delay, WIDE_WIDTH, results);
    end

    // Window around the reset value. Both ends must fail, or a bound lies
    // outside the sweep.
    window_low = RESET_DELAY;
    window_high = RESET_DELAY;
    if (!delay_passes(RESET_DELAY, WIDE_WIDTH, tried) || !tried) begin
      report($sformatf("LINE_DELAY %0d fails at %0d pixels", RESET_DELAY, WIDE_WIDTH));
    end else begin
      while (window_low > sweep_low && delay_passes(window_low - 1, WIDE_WIDTH, tried)) window_low--;
      while (window_high < sweep_high && delay_passes(window_high + 1, WIDE_WIDTH, tried)) window_high++;
      if (window_low == sweep_low) report($sformatf("lower FIFO bound not found above %0d", sweep_low));
      if (window_high == sweep_high) report($sformatf("upper FIFO bound not found below %0d", sweep_high));
    end

    // The bound must hold for the latest first write, so t0 is its largest value
    t0 = $rtoi(figure_max[FIG_T0] + 0.5);
    $display("FIGURE fifo_line_delay_min %0d", window_low);
    $display("FIGURE fifo_line_delay_max %0d", window_high);
    $display("FIGURE fifo_bound_low_over_t0 %0d", window_low - t0);
    $display("FIGURE fifo_bound_high_over_t0 %0d", window_high - t0);
    $display("FIFO bounds at %0d pixels: t0 + %0d <= LINE_DELAY <= t0 + %0d, with t0 = %0d: %0d to %0d, %0d rows a value",
             WIDE_WIDTH, window_low - t0, window_high - t0, t0, window_low, window_high, sweep_repeat);

    // Values that must lie in the window
    foreach (WIDE_DELAYS[i])
      if (WIDE_DELAYS[i] < window_low || WIDE_DELAYS[i] > window_high)
        report($sformatf("LINE_DELAY %0d of the vectors is outside the window at %0d pixels", WIDE_DELAYS[i],
                         WIDE_WIDTH));
    if (require_delay >= 0) begin
      $display("LINE_DELAY %0d required at %0d pixels", require_delay, WIDE_WIDTH);
      if (require_delay < window_low || require_delay > window_high)
        report($sformatf("LINE_DELAY %0d is outside the window at %0d pixels", require_delay, WIDE_WIDTH));
    end
    foreach (NARROW_DELAYS[i]) begin
      passed = delay_passes(NARROW_DELAYS[i], NARROW_WIDTH, tried);
      if (!passed || !tried)
        report($sformatf("LINE_DELAY %0d fails at %0d pixels", NARROW_DELAYS[i], NARROW_WIDTH));
      else
        $display("LINE_DELAY %0d at %0d pixels: %0d rows clean", NARROW_DELAYS[i], NARROW_WIDTH, narrow_repeat);
    end

    if (error_count == 0) $display("FIGURES PASS");
    else $display("FIGURES FAIL");
    $finish;
  end

  // Watchdog on simulated time, past any normal end
  initial begin : watchdog
    #(50.0e6);
    $display("ERROR watchdog: simulation still running at 50 ms");
    $display("FIGURES FAIL");
    $finish;
  end

endmodule
