// ============================================================================
// rmsc_reset_sync_edge.sv : reset synchronizer asserted on clock edges
// ============================================================================

module rmsc_reset_sync_edge #(
  parameter bit HOLD = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic sync_rst_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_n_sync
);

  logic sync_stage1;
  logic sync_stage2;
  logic hold_stage;
  logic stages_n;

  // sync_rst_n is taken as data, so the output falls and rises on clock
  // edges. rst_n clears the stages at once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= sync_rst_n;
      sync_stage2 <= sync_stage1;
    end
  end

  // HOLD keeps the output high one edge longer when sync_rst_n falls, and
  // releases it on the second edge as before
  generate
    if (HOLD) begin : g_hold
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          hold_stage <= 1'b0;
        end else begin
          hold_stage <= sync_stage2;
        end
      end

      assign stages_n = sync_stage2 | hold_stage;
    end else begin : g_plain
      assign hold_stage = 1'b0;
      assign stages_n   = sync_stage2;
    end
  endgenerate

  // Scan controls the reset from the pins
  assign rst_n_sync = test_mode ? test_rst_n : stages_n;

endmodule
