// ============================================================================
// sram_models.sv : SRAM macro models with pin probes for the bench
// ============================================================================

`timescale 1ns / 1ps

// ============================================================================
// SRAM macro probes
// ============================================================================

package ribwort_rmsc_tb_probes;

  localparam int MACROS = 16;

  typedef struct {
    int  macro;
    int  size;
    int  start;
    real time_ns;
    int  cycles;
    int  accesses;
    bit  stopped;
  } window_t;

  int      count = 0;
  string   names [MACROS];
  // Windows are kept from the first reset release on: a netlist starts at random
  bit      armed = 1'b0;
  bit      core_reset = 1'b0;
  int      core_resets = 0;
  window_t windows [$];
  string   messages [$];

  function automatic int enrol(string name);
    names[count] = name;
    count++;
    return count - 1;
  endfunction

endpackage

// One access a cycle per macro, each element over 512 words (design
// specification, sections 11.2 and 11.3), sampled on the falling edge
module ribwort_rmsc_tb_probe (
  input logic        clock,
  input logic        enable,
  input logic        test_port,
  input logic        test_enable,
  input logic        test_write,
  input logic        test_read,
  input logic [8:0]  test_address,
  input logic [63:0] test_data,
  input logic [63:0] test_mask,
  input logic [9:0]  words,
  input logic [6:0]  width
);

  import ribwort_rmsc_tb_probes::*;

  // March C- elements: accesses per word, first cycle, direction
  localparam int APW   [6] = '{1, 2, 2, 2, 2, 1};
  localparam int FIRST [6] = '{0, 512, 1536, 2560, 3584, 4608};
  localparam bit DOWN  [6] = '{0, 0, 0, 1, 1, 0};
  localparam int BACKGROUND_CYCLES = 5120;

  int      macro = -1;
  int      sample = 0;
  bit      high = 1'b0;
  bit      functional_before = 1'b0;
  bit      access_before = 1'b0;
  bit      recording = 1'b0;
  int      resets_at_rise = 0;
  window_t window;
  int      sequence_errors = 0;
  int      background = 0;
  int      element = 0;
  int      word = 0;
  int      step = 0;
  int      functional_errors = 0;
  // Samples since the test port last settled, and the port's pins then
  int      quiet = 0;
  int      quiet_errors = 0;
  logic [75:0] port_pins = '0;

  // Named by the macro's wrapper, without the bench, the macro and the probe
  initial begin
    string name;
    int    first;
    int    last;
    name = $sformatf("%m");
    first = 0;
    last = name.len();
    for (int i = 0; i + 4 <= name.len(); i++)
      if (name.substr(i, i + 3) == "dut." && first == 0) first = i + 4;
    for (int i = name.len() - 6; i >= first; i--)
      if (name.substr(i, i + 5) == ".u_mem") last = i;
    macro = enrol(name.substr(first, last - 1));
  end

  function automatic logic [63:0] pattern(bit value, int back);
    logic [63:0] data;
    for (int i = 0; i < 64; i++) data[i] = (i < width) ? (value ^ (back[0] & i[0])) : 1'b0;
    return data;
  endfunction

  function automatic string access_name(bit write, logic [8:0] address, logic [63:0] data);
    string name;
    if (write) name = $sformatf("write 0x%0h at 0x%03x", data, address);
    else name = $sformatf("read at 0x%03x", address);
    return name;
  endfunction

  function automatic string where();
    return $sformatf("%s, A_BIST_EN cycle %0d", names[macro], window.cycles);
  endfunction

  // Expected access: background, element, word and step within the word
  task automatic check_access();
    int  cycle;
    int  address;
    bit  write;
    bit  value;
    logic [63:0] mask;
    if (background > 1) begin
      sequence_errors++;
      if (sequence_errors == 1) messages.push_back($sformatf("%s: access after the last element", where()));
      return;
    end
    cycle = 2 + background * BACKGROUND_CYCLES + FIRST[element] + word * APW[element] + step;
    address = DOWN[element] ? int'(words) - 1 - word : word;
    // M0 writes 0, M1 to M4 read v then write not v, M5 reads 0
    write = element == 0 || step == 1;
    value = (element == 0) ? 1'b0 : (step == 0) ? element[0] == 0 : element[0] == 1;
    mask = pattern(1'b1, 0);
    if (window.cycles != cycle || test_address !== address[8:0] || test_write !== write
        || (!write && test_read !== 1'b1)
        || (write && ((test_data & mask) !== pattern(value, background) || (test_mask & mask) !== mask))) begin
      sequence_errors++;
      if (sequence_errors == 1)
        messages.push_back($sformatf("%s: %s, expected %s in cycle %0d (background %0d, M%0d)", where(),
                                     access_name(test_write === 1'b1, test_address, test_data & mask),
                                     access_name(write, address[8:0], pattern(value, background)), cycle,
                                     background, element));
    end
    step++;
    if (step == APW[element]) begin
      step = 0;
      word++;
      if (word == int'(words)) begin
        word = 0;
        element++;
        if (element == 6) begin
          element = 0;
          background++;
        end
      end
    end
  endtask

  always @(negedge clock) begin
    sample++;
    if (armed && test_port === 1'b1 && core_reset)
      messages.push_back($sformatf("%s: A_BIST_EN high while rst_n is low", names[macro]));
    if (armed && test_port === 1'b1 && enable !== 1'b0) begin
      functional_errors++;
      if (functional_errors <= 3)
        messages.push_back($sformatf("%s: functional access (A_MEN %b) while A_BIST_EN is high", where(), enable));
    end

    // A_BIST_EN rises: the macro was idle in the cycle before
    if (test_port === 1'b1 && !high) begin
      recording = armed;
      resets_at_rise = core_resets;
      window = '{macro: macro, size: int'(words), start: sample, time_ns: $realtime, cycles: 0, accesses: 0,
                 stopped: 1'b0};
      sequence_errors = 0;
      background = 0;
      element = 0;
      word = 0;
      step = 0;
      if (recording && functional_before)
        messages.push_back($sformatf("%s: functional access in the cycle before A_BIST_EN rose", names[macro]));
    end

    if (test_port === 1'b1) begin
      window.cycles++;
      if (test_enable === 1'b1 && (test_write === 1'b1 || test_read === 1'b1)) begin
        window.accesses++;
        if (window.cycles == 1 && recording)
          messages.push_back($sformatf("%s: access in the cycle after A_BIST_EN rose", where()));
        if (recording) check_access();
        access_before = 1'b1;
      end else begin
        access_before = 1'b0;
      end
    end

    // A_BIST_EN falls: idle in its last cycle, unless rst_n cut the test
    if (test_port !== 1'b1 && high && recording) begin
      window.stopped = core_resets != resets_at_rise;
      if (!window.stopped && access_before)
        messages.push_back($sformatf("%s: access in the last cycle before A_BIST_EN fell", names[macro]));
      if (!window.stopped && enable !== 1'b0)
        messages.push_back($sformatf("%s: functional access in the cycle after A_BIST_EN fell", names[macro]));
      if (!window.stopped && background != 2 && sequence_errors == 0)
        messages.push_back($sformatf("%s: A_BIST_EN fell in background %0d, element M%0d, word %0d",
                                     names[macro], background, element, word));
      windows.push_back(window);
    end

    // The collars' registers update only in the test window, which closes
    // two cycles after A_BIST_EN falls (design specification, 11.1 and 11.3)
    if (core_reset || test_port === 1'b1 || !armed) begin
      quiet = 0;
    end else begin
      quiet++;
      if (quiet > 3 && {test_enable, test_write, test_read, test_address, test_data} !== port_pins) begin
        quiet_errors++;
        if (quiet_errors <= 3)
          messages.push_back($sformatf("%s: test port pins changed from 0x%0h to 0x%0h with no test running",
                                       names[macro], port_pins, {test_enable, test_write, test_read, test_address,
                                                                 test_data}));
      end
    end
    port_pins = {test_enable, test_write, test_read, test_address, test_data};

    high = test_port === 1'b1;
    functional_before = enable !== 1'b0;
  end

endmodule

// ============================================================================
// Macro models
// ============================================================================

// The kit's functional model, with a probe on the pins. The sign-off
// configurations name this file as the macros' model, so the probe stands on
// the macro pins alike in the RTL and in both netlists.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (9)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  ribwort_rmsc_tb_probe u_tb_probe (
    .clock        (A_CLK),
    .enable       (A_MEN),
    .test_port    (A_BIST_EN),
    .test_enable  (A_BIST_MEN),
    .test_write   (A_BIST_WEN),
    .test_read    (A_BIST_REN),
    .test_address (A_BIST_ADDR),
    .test_data    (A_BIST_DIN),
    .test_mask    (A_BIST_BM),
    .words        (10'd512),
    .width        (7'd64)
  );

endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM
);

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (8)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  ribwort_rmsc_tb_probe u_tb_probe (
    .clock        (A_CLK),
    .enable       (A_MEN),
    .test_port    (A_BIST_EN),
    .test_enable  (A_BIST_MEN),
    .test_write   (A_BIST_WEN),
    .test_read    (A_BIST_REN),
    .test_address ({1'b0, A_BIST_ADDR}),
    .test_data    ({32'd0, A_BIST_DIN}),
    .test_mask    ({32'd0, A_BIST_BM}),
    .words        (10'd256),
    .width        (7'd32)
  );

endmodule
