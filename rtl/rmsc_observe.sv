// ============================================================================
// rmsc_observe.sv : XOR-compacted observe-only scan registers
// ============================================================================

module rmsc_observe #(
  parameter int WIDTH = 8,
  parameter int GROUP = 8
) (
  input  logic             clk,
  input  logic             enable,
  input  logic [WIDTH-1:0] observed
);

  localparam int TREES = (WIDTH + GROUP - 1) / GROUP;

  logic [TREES-1:0] parity;

  // Adjacent bits share a tree, as their macro pins stand side by side
  always_comb begin
    parity = '0;
    for (int i = 0; i < WIDTH; i++) begin
      parity[i / GROUP] = parity[i / GROUP] ^ observed[i];
    end
  end

  // The registers load nothing, and without keep synthesis would remove them
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic [TREES-1:0] observe_q;
  /* verilator lint_on UNUSEDSIGNAL */

  // Loaded only in test mode, so the registers and their clock stay still
  // in operation
  always_ff @(posedge clk) begin
    if (enable) begin
      observe_q <= parity;
    end
  end

endmodule
