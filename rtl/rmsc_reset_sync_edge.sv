// ============================================================================
// rmsc_reset_sync_edge.sv : foreign reset synchronizer, asserted on clock edges
// ============================================================================

module rmsc_reset_sync_edge (
  input  logic clk,
  input  logic rst_n,
  input  logic foreign_rst_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_n_sync
);

  logic sync_stage1;
  logic sync_stage2;

  // The foreign reset is taken as data, so the output falls and rises on
  // clock edges. The domain's own reset clears the stages at once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= foreign_rst_n;
      sync_stage2 <= sync_stage1;
    end
  end

  // Scan controls the reset from the pins
  assign rst_n_sync = test_mode ? test_rst_n : sync_stage2;

endmodule
