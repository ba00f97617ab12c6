// ============================================================================
// rmsc_pkg.sv : shared pipeline latencies of the datapath units
// ============================================================================

package rmsc_pkg;

  // Fusion, in CORE_CLK cycles after raw_valid
  localparam int FUSION_GHOST_LATENCY = 6;
  localparam int FUSION_GF_LATENCY    = 9;
  localparam int FUSION_LATENCY       = 11;

  // Remosaic, in CORE_CLK cycles after fwin_valid
  localparam int REMOSAIC_LATENCY     = 4;

endpackage
