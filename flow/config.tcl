# ============================================================================
# config.tcl : flow settings by stage
# ============================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ----------------------------------------------------------------------------
# Design and run
# ----------------------------------------------------------------------------

set design_top  ribwort_rmsc
set build_dir   [setting BUILD_DIR build/flow]
set num_cores   [setting NUM_CORES 8]
set func_sdc    [setting FUNC_SDC constraints/func.sdc]

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef \
  $platform_dir/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $kit_dir/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef]

set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

dict set corner_libs slow [list \
  $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit_dir/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib]
dict set corner_libs fast [list \
  $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit_dir/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]
dict set corner_libs typ [list \
  $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit_dir/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib]
set corners [setting CORNERS {slow fast}]

# ----------------------------------------------------------------------------
# 1 Synthesis
# ----------------------------------------------------------------------------

set synth_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set clock_gate_cell      sg13g2_slgcp_1
set clock_gate_min_flops 4
set tie_high             {sg13g2_tiehi L_HI}
set tie_low              {sg13g2_tielo L_LO}
set abc_driver           sg13g2_buf_4
set abc_load_ff          6.0

# ----------------------------------------------------------------------------
# 2 Floorplan
# ----------------------------------------------------------------------------

# The short edges hold 19 pad sites: 2 x (140 ring offset + 180 corner) + 19 x 80
set pad_offset     140.0
set pad_depth      180.0
set pad_pitch      80.0
set edge_sites     19
set die_height     [expr {2 * ($pad_offset + $pad_depth) + $edge_sites * $pad_pitch}]
# Width fixed again by 52% utilization of the free core area, on the cell
# area of full run 42 (specification 6 and 8.2)
set die_width      [setting DIE_WIDTH 2762.1]

# Core ring stands between the pad row and the core edge
set core_gap       25.0
set site_name      CoreSite
set row_height     3.78
set site_width     0.48

set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000
  sg13g2_Filler400 sg13g2_Filler200}

set min_signal_layer Metal2
set max_signal_layer Metal5

# Scan flops are placed from the floorplan on. SCD stays tied until the
# chains are stitched after global placement (SCAN_STITCH).
set scan_replace    [setting SCAN_REPLACE 1]
set scan_enable_net scan_en_p2c
set scan_equivalents {
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
}

# ----------------------------------------------------------------------------
# 3 Macro placement
# ----------------------------------------------------------------------------

# Region widths are the plan's minimums: the macro script stops on any
# region that comes out narrower. The register gap is built 40 um wider than
# its minimum, since channel A's east end is the most crowded part of the
# core (runs/floorplan-5.rst). The output stage needs east_strip_width of
# the strip beside the weight macros, and spare groups may stand in the rest
# of it, which release 2.1's wider outline left 118.7 um wide.
set west_band        60.0
set clock_corridor   50.0
set weight_gap       112.0
set east_strip_width 50.1
set weight_gap_min   72.0
set weight_stack_gap 24.0
set east_strip_min   40.0
set east_region_min  230.0
set back_gap         10.0
set halo_pin_side    4.0
set halo_other       12.0
set read_reach       30.0

# ----------------------------------------------------------------------------
# 4 Power grid
# ----------------------------------------------------------------------------

set ring_width      6.0
set ring_spacing    3.0
set ring_offset     3.0
set mesh_width      2.2
set mesh_pitch      75.6
set mesh_offset     13.6
set macro_m5_width  1.6
set macro_m5_pitch  50.0
set macro_m5_offset 10.0

# ----------------------------------------------------------------------------
# 5 Placement
# ----------------------------------------------------------------------------

set place_density   [setting PLACE_DENSITY 0.60]
set output_pad_buffer sg13g2_buf_8
set constant_buffer   sg13g2_buf_4
set scan_tap_buffer   sg13g2_buf_1
set constant_span     400.0
set target_util_pct 52.0
set cell_padding    1

# Chains are stitched after global placement, by location
set scan_stitch     [setting SCAN_STITCH 1]

# Spare groups on a 10 x 8 lattice over the core (specification 6.1)
set spare_mix {
  inv    sg13g2_inv_2          2
  nand2  sg13g2_nand2_1        2
  nor2   sg13g2_nor2_1         2
  nand3  sg13g2_nand3_1        1
  aoi21  sg13g2_a21oi_1        1
  oai21  sg13g2_o21ai_1        1
  mux2   sg13g2_mux2_1         1
  xor2   sg13g2_xor2_1         1
  buf    sg13g2_buf_8          1
  delay  sg13g2_dlygate4sd3_1  1
  reg    sg13g2_sdfrbpq_1      2
}
set spare_group_rows    3
set spare_columns       10
set spare_rows          8
set spare_sample        4.0
set spare_min_piece     20.0
set spare_reach         200.0
set spare_reach_blocked 360.0
set spare_used          {}
set spare_tie_fanout    8

# ----------------------------------------------------------------------------
# 6 Clock tree and timing repair
# ----------------------------------------------------------------------------

# Liberty's fanout limit of 8 holds on clock nets too. The builder always
# takes the strongest buffer in its list, and sg13g2_buf_16 on its clusters of
# eight cost 6.5 mW of clock power for 0.09 ns of insertion (runs/clock-power-1.rst).
set cts_root_buffer    sg13g2_buf_16
set cts_buffers        {sg13g2_buf_4 sg13g2_buf_8}
set cts_cluster_size   8
set cts_cluster_span   60
set cts_gate_span      120
set cts_buffer_spacing 100
set setup_margin       0.05
set hold_margin        0.08
set shift_sdc          [setting SHIFT_SDC constraints/shift.sdc]
set capture_sdc        [setting CAPTURE_SDC constraints/capture.sdc]

# Core reset release: the repair buffers behind the synchronizer's bypass mux
# give way to a tree clustered by location, from the leaves up. Liberty's
# fanout limit of 8 holds on this net too, since repair_design would split
# anything larger again.
set reset_sync_register u_core/u_core_rst_sync/sync_stage2_reg
set reset_tree_buffers  {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set reset_root_buffer   sg13g2_buf_16
set reset_tree_fanout   8

# scan_en is constant in every mode, so no check bounds its repair chain. It
# gets a tree like the reset's, rooted beside the pad. test_mode keeps the
# repeated chains of placement, which reach its 71 loads 0.6 ns sooner than
# such a tree does.
set scan_tree_ports       {scan_en}
set scan_tree_buffers     {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set scan_tree_root_buffer sg13g2_buf_16
set scan_tree_fanout      8

# Clock gates are split so that each copy clocks at most this many registers
# and drives them itself (0.26 ns slew into 39 fF at the slow corner).
# Ungated registers get a leaf buffer of about the same delay per group.
set gate_group_size    8
set gate_group_span    100.0
set clock_leaf_buffer  sg13g2_buf_2
set clock_enable_buffer sg13g2_buf_4

# PCLK_IN capture tree: a root and two arm taps beside the capture registers
set capture_tree_buffer sg13g2_buf_8
set capture_tap_offset  20.0

# Designed CORE_CLK trunk and branches; the builder makes the leaf trees
set trunk_buffer       sg13g2_buf_16
set tap_offset_ratio   0.25
set clock_balance_buffer    sg13g2_buf_4
set clock_balance_tolerance 0.03
set clock_balance_limit     12

# Output bank spines along the east strip
set spine_buffer       sg13g2_buf_8
set spine_inset        40.0

# Leaf cells early against the bulk of the registers get buffers in front.
# sg13g2_buf_1 adds about the delay of sg13g2_buf_2 there for 57% of its
# internal energy. A leaf is trimmed only when it leads the 80th percentile
# by more than about one such buffer's delay (0.094 ns at the slow corner);
# against the 90th percentile and 0.08 ns, that takes 1,206 trims in place
# of 1,776 (clock trials C1 and C3, runs/clock-power-3.rst).
set clock_trim_buffer    sg13g2_buf_1
set clock_trim_quantile  0.8
set clock_trim_tolerance 0.10
set clock_trim_limit     4

# SRAM clock pins stand ahead of their read registers by this much, within
# the spread of the leaves (specification 7). One trim buffer is about
# 0.1 ns, so pins end 0.05 ns either side of it.
# Raised from 0.15 ns when trial T1 of release 2.1 left u_raw0 at 0.098 ns
# ahead and its read at +0.002 ns at global route.
set sram_clock_advance   0.18

# OCLK's falling edge came 0.236 ns late at the slow corner and 0.171 ns
# early at the fast corner in full run 27, led by 0.341 ns with three trim
# buffers, against 0.25 ns allowed either way. A trim buffer moves the slow
# corner by about 0.1 ns and the fast corner by 0.045 ns, so the trims stop
# at or above this lead (specification 10.6). Trial T2 of release 2.2 stopped
# at two buffers, 0.450 ns, and left the fast corner's early edge 0.016 ns
# inside the budget against 0.162 ns at the slow corner's late edge; a third
# buffer splits the two about evenly.
set divider_fall_lead    0.34

# ----------------------------------------------------------------------------
# 7 Routing
# ----------------------------------------------------------------------------

# Metal2 takes the most pin access, so it is derated the most
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode      sg13g2_antennanp
set antenna_iterations [setting ANTENNA_ITERATIONS 3]
set eco_hold_margin    0.05
set eco_delay_cell     sg13g2_dlygate4sd3_1
set eco_strong_buffer  sg13g2_buf_8
set eco_delay_per_cell {slow 0.45 fast 0.20}
set eco_setup_reserve  0.10
set fill_cells         {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Decaps within reach of a clock leaf driver, or in the densest quarter of
# the core's 20 um bins (specification 6.2)
set decap_cells          {sg13g2_decap_8 sg13g2_decap_4}
set decap_reach          10.0
set decap_bin            20.0
set decap_dense_quantile 0.75
set route_seed         [setting ROUTE_SEED 1]

# Extraction as at sign-off: the kit's OpenRCX rules, the kit's cut
# resistances in ohms, and capacitance scaled for the slow and fast corners.
# slow_margin is the ECO's slew and load check, 5% over the slow corner.
set rcx_rules          $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set rcx_cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set rcx_corner_scale   {slow 1.12 typ 1.0 fast 0.88 slow_margin 1.176}
