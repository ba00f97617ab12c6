// ============================================================================
// memtest_faults_tb.sv : memory self-test run from the pins
// ============================================================================

`timescale 1ns / 1ps

module memtest_faults_tb;

  localparam int STATUS_WORDS = 11;
  localparam int STATUS_LINES = 2;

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
  // Run settings
  // ==========================================================================

  real core_period = 7.5;
  real pclk_period = 11.88;
  real pclk_phase  = 3.0;
  int  width       = 32;
  int  height      = 8;
  int  line_period = 160;
  int  mem_test    = 'h0F1;
  int  blanking    = 0;
  real limit_ns    = 400000.0;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  bit started = 1'b0;

  initial begin : core_clock
    wait (started);
    forever begin
      #(core_period / 2.0) core_clk = 1'b1;
      #(core_period / 2.0) core_clk = 1'b0;
    end
  end

  initial begin : pclk_clock
    wait (started);
    #(pclk_phase);
    forever begin
      pclk_in = 1'b1;
      #(pclk_period / 2.0) pclk_in = 1'b0;
      #(pclk_period / 2.0);
    end
  end

  // ==========================================================================
  // Sensor driver
  // ==========================================================================

  // One word, driven on the falling edge of PCLK_IN
  task automatic send(bit fv, bit lv, logic [11:0] data);
    @(negedge pclk_in);
    sen_fv   = fv;
    sen_lv   = lv;
    sen_data = data;
  endtask

  task automatic idle(int words);
    repeat (words) send(1'b0, 1'b0, 12'h000);
  endtask

  function automatic logic [15:0] crc_update(logic [15:0] crc, logic [11:0] word);
    logic feedback;
    for (int i = 11; i >= 0; i--) begin
      feedback = crc[15] ^ word[i];
      crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

  // Packet of one or two writes, then horizontal blanking
  task automatic send_packet(int count, int address_0, int value_0, int address_1, int value_1);
    logic [11:0] words [8];
    logic [15:0] crc;
    int          length;

    words[0] = 12'hC5A;
    words[1] = 12'(count);
    words[2] = 12'(address_0);
    words[3] = 12'(value_0 >> 12);
    words[4] = 12'(value_0);
    words[5] = 12'(address_1);
    words[6] = 12'(value_1 >> 12);
    words[7] = 12'(value_1);
    length = 2 + 3 * count;
    crc = 16'hFFFF;
    for (int i = 0; i < length; i++) crc = crc_update(crc, words[i]);
    for (int i = 0; i < length; i++) send(1'b0, 1'b1, words[i]);
    send(1'b0, 1'b1, {4'h0, crc[15:8]});
    send(1'b0, 1'b1, {4'h0, crc[7:0]});
    idle(16);
  endtask

  // Frame of height lines at line_period words, sen_fv falling after the
  // last pixel
  task automatic send_frame(int frame);
    for (int row = 0; row < height; row++) begin
      for (int word = 0; word < line_period; word++) begin
        if (word < width)
          send(1'b1, 1'b1, 12'(((frame * 4096 + row * width + word) * 'h2C5) ^ 'h135));
        else
          send(row < height - 1, 1'b0, 12'h000);
      end
    end
  endtask

  // ==========================================================================
  // Status lines at the serializer port
  // ==========================================================================

  logic [11:0] status [STATUS_LINES][STATUS_WORDS];
  int          status_lines = 0;
  int          word_index = 0;
  bit          in_status = 1'b0;
  bit          previous_lv = 1'b0;
  bit          previous_fv = 1'b0;

  always @(posedge oclk or negedge oclk) begin
    if (started && rst_n) begin
      if (ser_lv && !previous_lv) begin
        in_status = ser_fv && !previous_fv;
        word_index = 0;
      end
      if (ser_lv && in_status && status_lines < STATUS_LINES) begin
        if (word_index < STATUS_WORDS) status[status_lines][word_index] = ser_data;
        word_index++;
        if (word_index == STATUS_WORDS) begin
          $write("STATUS %0d %0.3f", status_lines, $realtime);
          for (int i = 0; i < STATUS_WORDS; i++) $write(" %03h", status[status_lines][i]);
          $write("\n");
          status_lines++;
        end
      end
      if (!ser_lv) in_status = 1'b0;
      previous_lv = ser_lv;
      previous_fv = ser_fv;
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : main
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("pclk_ns=%f", pclk_period));
    void'($value$plusargs("mem_test=%h", mem_test));
    void'($value$plusargs("limit_ns=%f", limit_ns));
    // Specification 11.5: 4L + W + 6,498 words from the last line's start
    // keep the next frame, and 64 more words cover the bench's rounding
    blanking = 4 * line_period + width + 6498 + 64;
    void'($value$plusargs("blanking=%d", blanking));
    $display("RUN CORE_CLK %0.3f ns, PCLK_IN %0.3f ns, %0dx%0d at %0d words a line, MEM_TEST 0x%03h, blanking %0d words",
             core_period, pclk_period, width, height, line_period, 12'(mem_test), blanking);

    // Both resets, released clear of both clocks' edges
    started = 1'b1;
    #1.0;
    rst_n = 1'b0;
    pclk_rst_n = 1'b0;
    #(199.0);
    rst_n = 1'b1;
    pclk_rst_n = 1'b1;

    // Window, then the test request, in the blanking before frame 0
    idle(40);
    send_packet(2, 'h000, width, 'h001, height);
    send_packet(1, 'h008, mem_test, 0, 0);
    idle(60);
    send_frame(0);

    // Blanking counted from the start of the last line
    idle(blanking - line_period);
    send_frame(1);
    idle(8 * line_period);
    $display("TIMEOUT: %0d of %0d status lines at %0.3f ns", status_lines, STATUS_LINES, $realtime);
    $finish;
  end

  initial begin : finish_check
    wait (status_lines == STATUS_LINES);
    $display("DONE at %0.3f ns", $realtime);
    $finish;
  end

  initial begin : watchdog
    wait (started);
    #(limit_ns);
    $display("TIMEOUT: %0d of %0d status lines at %0.3f ns", status_lines, STATUS_LINES, $realtime);
    $finish;
  end

endmodule
