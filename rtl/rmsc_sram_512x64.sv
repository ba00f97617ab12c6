// ============================================================================
// rmsc_sram_512x64.sv : 512x64 single-port SRAM wrapper with test collar
// ============================================================================

module rmsc_sram_512x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic [8:0]  test_control,
  input  logic        test_inject,
  output logic        test_fail
);

  logic [63:0] macro_dout;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic [63:0] bist_din;
  logic        men;
  logic        read_taken;

  // Test collar at the macro's test port
  rmsc_memtest_collar #(
    .WORDS     (512),
    .ADDR_BITS (9),
    .DATA_BITS (64)
  ) u_collar (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .control           (test_control),
    .inject            (test_inject),
    .functional_enable (enable),
    .rdata             (rdata),
    .bist_en           (bist_en),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_din          (bist_din),
    .fail              (test_fail)
  );

  assign men = enable & ~test_mode;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (men & write),
    .A_REN       (men & ~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

  // Neither scan nor the memory test reaches the macro's functional pins, so
  // their nets are compacted into observe-only registers. The enables are
  // taken at the wrapper's inputs, because test mode holds the pins low.
  rmsc_observe #(
    .WIDTH (9),
    .GROUP (8)
  ) u_observe_address (
    .clk      (clk),
    .enable   (test_mode),
    .observed (addr)
  );

  rmsc_observe #(
    .WIDTH (64),
    .GROUP (8)
  ) u_observe_data (
    .clk      (clk),
    .enable   (test_mode),
    .observed (wdata)
  );

  rmsc_observe #(
    .WIDTH (2),
    .GROUP (1)
  ) u_observe_enable (
    .clk      (clk),
    .enable   (test_mode),
    .observed ({write, enable})
  );

  // A_DOUT changes only on an edge that reads, through either port, so the
  // read register loads only in the cycle after one. Its clock is then gated.
  // The functional read is taken ahead of the test_mode gate, so that scan
  // can test it; in test mode the port is idle and the load changes nothing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_taken <= 1'b0;
    end else begin
      read_taken <= bist_en ? bist_men & bist_ren : enable & ~write;
    end
  end

  // Read register, placed at the A_DOUT pins
  always_ff @(posedge clk) begin
    if (read_taken) begin
      rdata <= macro_dout;
    end
  end

endmodule
