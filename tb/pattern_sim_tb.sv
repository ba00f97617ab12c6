// ============================================================================
// pattern_sim_tb.sv : scan pattern vector player, gate level
// ============================================================================

`timescale 1ns / 1ps

module pattern_sim_tb;

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic        core_clk   = 1'b0;
  logic        pclk_in    = 1'b0;
  logic        rst_n      = 1'b0;
  logic        pclk_rst_n = 1'b0;
  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic [11:0] sen_data   = '0;
  logic        sen_lv     = 1'b0;
  logic        sen_fv     = 1'b0;
  logic [4:0]  scan_in    = '0;
  wire         oclk;
  wire  [11:0] ser_data;
  wire         ser_lv;
  wire         ser_fv;
  wire  [4:0]  scan_out;

  ribwort_rmsc dut (
    .core_clk   (core_clk),
    .pclk_in    (pclk_in),
    .rst_n      (rst_n),
    .pclk_rst_n (pclk_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .sen_lv     (sen_lv),
    .sen_fv     (sen_fv),
    .sen_data   (sen_data),
    .oclk       (oclk),
    .ser_lv     (ser_lv),
    .ser_fv     (ser_fv),
    .ser_data   (ser_data),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  `include `CELLS_INCLUDE

  // ==========================================================================
  // Waveform table
  // ==========================================================================

  real period_ns = 40.0;
  real input_ns  = 0.0;
  real strobe_ns = 15.0;
  real rise_ns   = 20.0;
  real fall_ns   = 30.0;

  // ==========================================================================
  // Vector player
  // ==========================================================================

  // Characters of a V line: core_clk, pclk_in, rst_n, pclk_rst_n, test_mode,
  // scan_en, sen_data[0..11], sen_lv, sen_fv, scan_in[0..4]
  function automatic logic level(byte code);
    return code == "1";
  endfunction

  // Expected strobe characters: oclk, ser_data[0..11], ser_lv, ser_fv,
  // scan_out[0..4], '.' where nothing is compared
  function automatic logic differs(byte code, logic value);
    if (code == ".")
      return 1'b0;
    return value !== (code == "1");
  endfunction

  bit stop_on_mismatch = 1'b0;
  bit stopped          = 1'b0;
  int vector_count     = 0;

  task automatic apply_vector(string codes, string wanted, int trace);
    logic pulse_core, pulse_pclk;
    logic [19:0] seen;

    #(input_ns);
    pulse_core = codes[0] == "P";
    pulse_pclk = codes[1] == "P";
    if (!pulse_core) core_clk = level(codes[0]);
    if (!pulse_pclk) pclk_in = level(codes[1]);
    rst_n      = level(codes[2]);
    pclk_rst_n = level(codes[3]);
    test_mode  = level(codes[4]);
    scan_en    = level(codes[5]);
    for (int bit_index = 0; bit_index < 12; bit_index++)
      sen_data[bit_index] = level(codes[6 + bit_index]);
    sen_lv = level(codes[18]);
    sen_fv = level(codes[19]);
    for (int chain = 0; chain < 5; chain++)
      scan_in[chain] = level(codes[20 + chain]);

    #(strobe_ns - input_ns);
    $fdisplay(trace, "S %b %b %b %b %b", oclk, ser_data, ser_lv, ser_fv, scan_out);
    if (stop_on_mismatch) begin
      seen = {scan_out, ser_fv, ser_lv, ser_data, oclk};
      for (int position = 0; position < 20; position++)
        if (differs(wanted[position], seen[position]))
          stopped = 1'b1;
    end
    vector_count++;

    #(rise_ns - strobe_ns);
    if (pulse_core) core_clk = 1'b1;
    if (pulse_pclk) pclk_in = 1'b1;
    #(fall_ns - rise_ns);
    if (pulse_core) core_clk = 1'b0;
    if (pulse_pclk) pclk_in = 1'b0;
    #(period_ns - fall_ns);
  endtask

  string vectors_name;
  string trace_name;
  string operation;
  string argument;
  string expected;
  int    vectors;
  int    trace;
  int    count;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors_name) || !$value$plusargs("trace=%s", trace_name))
      $fatal(1, "give +vectors=FILE and +trace=FILE");
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("input_ns=%f", input_ns));
    void'($value$plusargs("strobe_ns=%f", strobe_ns));
    void'($value$plusargs("rise_ns=%f", rise_ns));
    void'($value$plusargs("fall_ns=%f", fall_ns));
    stop_on_mismatch = $test$plusargs("stop_on_mismatch");
    vectors = $fopen(vectors_name, "r");
    trace   = $fopen(trace_name, "w");
    if (vectors == 0 || trace == 0)
      $fatal(1, "cannot open %s or %s", vectors_name, trace_name);

    forever begin
      count = $fscanf(vectors, "%s", operation);
      if (count != 1)
        $fatal(1, "vector file ends without E");
      // Icarus compares strings in a case statement wrongly, so an if chain
      if (operation == "V") begin
        void'($fscanf(vectors, "%s %s", argument, expected));
        if (argument.len() != 25 || expected.len() != 20)
          $fatal(1, "vector of %0d and %0d characters", argument.len(), expected.len());
        apply_vector(argument, expected, trace);
        // A fault run ends at the first difference, which is all it needs
        if (stopped) begin
          $fdisplay(trace, "M %0d", vector_count - 1);
          $fdisplay(trace, "E");
          $fclose(trace);
          $finish;
        end
      end else if (operation == "F") begin
        void'($fscanf(vectors, "%s", argument));
        if (argument.len() != CELLS)
          $fatal(1, "load of %0d bits for %0d registers", argument.len(), CELLS);
        for (int position = 0; position < CELLS; position++)
          load_bits[CELLS - 1 - position] = argument[position] == "1";
        force_cells();
      end else if (operation == "R") begin
        release_cells();
      end else if (operation == "D") begin
        void'($fscanf(vectors, "%s", argument));
        sample_cells();
        $fdisplay(trace, "D %s %b", argument, dump_bits);
      end else if (operation == "E") begin
        $fdisplay(trace, "E");
        $fclose(trace);
        $finish;
      end else begin
        $fatal(1, "unknown operation %s", operation);
      end
    end
  end

endmodule
