// ============================================================================
// rmsc_memtest_collar.sv : SRAM test port driver and compare
// ============================================================================

module rmsc_memtest_collar #(
  parameter int WORDS     = 512,
  parameter int ADDR_BITS = 9,
  parameter int DATA_BITS = 64
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic [8:0]           control,
  input  logic                 inject,
  input  logic                 functional_enable,
  input  logic [DATA_BITS-1:0] rdata,
  output logic                 bist_en,
  output logic                 bist_men,
  output logic                 bist_wen,
  output logic                 bist_ren,
  output logic [ADDR_BITS-1:0] bist_addr,
  output logic [DATA_BITS-1:0] bist_din,
  output logic                 fail
);

  // Broadcast control
  logic run;
  logic port;
  logic op_valid;
  logic op_write;
  logic op_value;
  logic op_background;
  logic op_restart;
  logic op_down;
  logic op_step;

  assign {run, port, op_valid, op_write, op_value, op_background, op_restart, op_down, op_step} = control;

  // ==========================================================================
  // Address counter
  // ==========================================================================

  logic                 port_q;
  logic                 access_q;
  logic                 write_q;
  logic                 value_q;
  logic                 background_q;
  logic [ADDR_BITS-1:0] address_q;
  logic                 advance_q;
  logic                 done_q;
  logic                 step_now;
  logic                 at_end;
  logic                 past_end;
  logic [ADDR_BITS-1:0] start_address;

  // A 256-word macro runs out of words halfway through each element and
  // waits for the next restart
  assign start_address = op_down ? ADDR_BITS'(WORDS - 1) : '0;
  assign step_now      = advance_q & ~op_restart;
  assign at_end        = op_down ? (address_q == '0) : (address_q == ADDR_BITS'(WORDS - 1));
  assign past_end      = ~op_restart & (done_q | (step_now & at_end));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_q       <= 1'b0;
      access_q     <= 1'b0;
      write_q      <= 1'b0;
      value_q      <= 1'b0;
      background_q <= 1'b0;
      address_q    <= '0;
      advance_q    <= 1'b0;
      done_q       <= 1'b0;
    end else if (run) begin
      port_q   <= port;
      access_q <= op_valid & ~past_end;
      if (op_valid) begin
        write_q      <= op_write;
        value_q      <= op_value;
        background_q <= op_background;
        advance_q    <= op_step;
        done_q       <= past_end;
        if (op_restart) begin
          address_q <= start_address;
        end else if (step_now && !at_end) begin
          address_q <= op_down ? address_q - 1'b1 : address_q + 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Test port
  // ==========================================================================

  // No enable of either port may reach the macro in test mode, whatever the
  // scan registers hold
  assign bist_en   = port_q & ~test_mode;
  assign bist_men  = access_q & ~test_mode;
  assign bist_wen  = access_q & write_q & ~test_mode;
  assign bist_ren  = access_q & ~write_q & ~test_mode;
  assign bist_addr = address_q;

  for (genvar i = 0; i < DATA_BITS; i++) begin : g_din
    if (i % 2 == 0) begin : g_even
      assign bist_din[i] = value_q;
    end else begin : g_odd
      assign bist_din[i] = value_q ^ background_q;
    end
  end

  // ==========================================================================
  // Compare
  // ==========================================================================

  // A read reaches the macro one cycle after its register and the wrapper's
  // read register one cycle later, so the expected word follows two stages
  logic                 read_1;
  logic                 read_2;
  logic                 value_1;
  logic                 value_2;
  logic                 background_1;
  logic                 background_2;
  logic [DATA_BITS-1:0] expected;
  logic                 mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_1       <= 1'b0;
      read_2       <= 1'b0;
      value_1      <= 1'b0;
      value_2      <= 1'b0;
      background_1 <= 1'b0;
      background_2 <= 1'b0;
    end else if (run) begin
      read_1       <= access_q & ~write_q;
      read_2       <= read_1;
      value_1      <= value_q;
      value_2      <= value_1;
      background_1 <= background_q;
      background_2 <= background_1;
    end
  end

  for (genvar i = 0; i < DATA_BITS; i++) begin : g_expected
    if (i == 0) begin : g_bit0
      assign expected[i] = value_2 ^ inject;
    end else if (i % 2 == 0) begin : g_even
      assign expected[i] = value_2;
    end else begin : g_odd
      assign expected[i] = value_2 ^ background_2;
    end
  end

  assign mismatch = read_2 & (rdata != expected);

  // Sticky fail bit, cleared as the test port is taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (run) begin
      if (port && !port_q) begin
        fail <= 1'b0;
      end else if (mismatch) begin
        fail <= 1'b1;
      end
    end
  end

  // Test port check
  always_ff @(posedge clk) begin
    if (rst_n && port_q) begin
      assert (!functional_enable)
        else $error("functional access to a macro while its test port is selected");
    end
  end

endmodule
