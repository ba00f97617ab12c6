// ============================================================================
// mutant_proof_top.sv : memory test sequencer with both collar kinds
// ============================================================================

// Template of scripts/mutant_proof.sh: PROOF_TOP and SEQUENCER are replaced
// once by the original sequencer and once by the mutated one.
module PROOF_TOP (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        input_ok,
  input  logic        request,
  input  logic [3:0]  request_inject,
  input  logic        frame_start_now,
  input  logic        frame_drop_now,
  input  logic        access_done,
  input  logic [9:0]  fail,
  input  logic [1:0]  functional_enable,
  input  logic [63:0] rdata_wide,
  input  logic [31:0] rdata_narrow,
  output logic        active,
  output logic [9:0]  inject,
  output logic [11:0] status_memtest,
  output logic [11:0] status_dropped,
  output logic [77:0] wide_port,
  output logic [44:0] narrow_port
);

  logic [8:0] control;

  SEQUENCER u_sequencer (
    .clk             (clk),
    .rst_n           (rst_n),
    .input_ok        (input_ok),
    .request         (request),
    .request_inject  (request_inject),
    .frame_start_now (frame_start_now),
    .frame_drop_now  (frame_drop_now),
    .access_done     (access_done),
    .fail            (fail),
    .active          (active),
    .control         (control),
    .inject          (inject),
    .status_memtest  (status_memtest),
    .status_dropped  (status_dropped)
  );

  rmsc_memtest_collar #(
    .WORDS     (512),
    .ADDR_BITS (9),
    .DATA_BITS (64)
  ) u_wide (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .control           (control),
    .inject            (inject[0]),
    .functional_enable (functional_enable[0]),
    .rdata             (rdata_wide),
    .bist_en           (wide_port[0]),
    .bist_men          (wide_port[1]),
    .bist_wen          (wide_port[2]),
    .bist_ren          (wide_port[3]),
    .bist_addr         (wide_port[12:4]),
    .bist_din          (wide_port[76:13]),
    .fail              (wide_port[77])
  );

  rmsc_memtest_collar #(
    .WORDS     (256),
    .ADDR_BITS (8),
    .DATA_BITS (32)
  ) u_narrow (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .control           (control),
    .inject            (inject[9]),
    .functional_enable (functional_enable[1]),
    .rdata             (rdata_narrow),
    .bist_en           (narrow_port[0]),
    .bist_men          (narrow_port[1]),
    .bist_wen          (narrow_port[2]),
    .bist_ren          (narrow_port[3]),
    .bist_addr         (narrow_port[11:4]),
    .bist_din          (narrow_port[43:12]),
    .fail              (narrow_port[44])
  );

endmodule
