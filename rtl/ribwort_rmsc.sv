// ============================================================================
// ribwort_rmsc.sv : chip top, pad ring and core
// ============================================================================

module ribwort_rmsc #(
  parameter int REMOSAIC_DIRS = 4
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        pclk_rst_n,
  input  logic        pclk_in,
  input  logic [11:0] sen_data,
  input  logic        sen_lv,
  input  logic        sen_fv,
  output logic        oclk,
  output logic [11:0] ser_data,
  output logic        ser_lv,
  output logic        ser_fv,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out
);

  logic        core_clk_p2c;
  logic        rst_n_p2c;
  logic        pclk_rst_n_p2c;
  logic        pclk_p2c;
  logic [11:0] sen_data_p2c;
  logic        sen_lv_p2c;
  logic        sen_fv_p2c;
  logic [11:0] sen_data_core;
  logic        sen_lv_core;
  logic        sen_fv_core;
  logic        test_mode_p2c;
  logic        scan_en_p2c;
  logic [4:0]  scan_in_p2c;
  logic        oclk_c2p;
  logic [11:0] ser_data_c2p;
  logic        ser_lv_c2p;
  logic        ser_fv_c2p;
  logic [4:0]  scan_out_core;
  logic [4:0]  scan_out_c2p;

  // North edge: clock and resets
  sg13g2_IOPadIn u_pad_core_clk   (.pad(core_clk),   .p2c(core_clk_p2c));
  sg13g2_IOPadIn u_pad_rst_n      (.pad(rst_n),      .p2c(rst_n_p2c));
  sg13g2_IOPadIn u_pad_pclk_rst_n (.pad(pclk_rst_n), .p2c(pclk_rst_n_p2c));

  // West edge: sensor port
  sg13g2_IOPadIn u_pad_pclk_in (.pad(pclk_in), .p2c(pclk_p2c));
  sg13g2_IOPadIn u_pad_sen_lv  (.pad(sen_lv),  .p2c(sen_lv_p2c));
  sg13g2_IOPadIn u_pad_sen_fv  (.pad(sen_fv),  .p2c(sen_fv_p2c));

  for (genvar i = 0; i < 12; i++) begin : g_sen_data
    sg13g2_IOPadIn u_pad (.pad(sen_data[i]), .p2c(sen_data_p2c[i]));
  end

  // Rise delays after the sensor pads
  (* keep *) rmsc_rise_delay u_rise_delay_sen_lv (.pad_data(sen_lv_p2c), .data(sen_lv_core));
  (* keep *) rmsc_rise_delay u_rise_delay_sen_fv (.pad_data(sen_fv_p2c), .data(sen_fv_core));

  for (genvar i = 0; i < 12; i++) begin : g_sen_delay
    (* keep *) rmsc_rise_delay u_rise_delay (.pad_data(sen_data_p2c[i]), .data(sen_data_core[i]));
  end

  // East edge: serializer port
  sg13g2_IOPadOut30mA u_pad_oclk   (.pad(oclk),   .c2p(oclk_c2p));
  sg13g2_IOPadOut30mA u_pad_ser_lv (.pad(ser_lv), .c2p(ser_lv_c2p));
  sg13g2_IOPadOut30mA u_pad_ser_fv (.pad(ser_fv), .c2p(ser_fv_c2p));

  for (genvar i = 0; i < 12; i++) begin : g_ser_data
    sg13g2_IOPadOut30mA u_pad (.pad(ser_data[i]), .c2p(ser_data_c2p[i]));
  end

  // South edge: test port
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_p2c));
  sg13g2_IOPadIn u_pad_scan_en   (.pad(scan_en),   .p2c(scan_en_p2c));

  // Each scan output holds 0 while test_mode is 0, so its pad stays still in
  // operation whatever register ends the chain
  for (genvar i = 0; i < 5; i++) begin : g_scan
    sg13g2_IOPadIn      u_pad_in  (.pad(scan_in[i]),  .p2c(scan_in_p2c[i]));
    (* keep *) rmsc_scan_gate u_gate (.data(scan_out_core[i]), .test_mode(test_mode_p2c), .gated(scan_out_c2p[i]));
    sg13g2_IOPadOut16mA u_pad_out (.pad(scan_out[i]), .c2p(scan_out_c2p[i]));
  end

  // Supply pads
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_n0   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_n0   ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_n1   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_n1   ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_n2   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_n2   ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n0 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_s0   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_s0   ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_s1   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_s1   ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_s2   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_s2   ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e1 ();

  // Core
  rmsc_core #(
    .REMOSAIC_DIRS (REMOSAIC_DIRS)
  ) u_core (
    .core_clk   (core_clk_p2c),
    .rst_n      (rst_n_p2c),
    .pclk       (pclk_p2c),
    .pclk_rst_n (pclk_rst_n_p2c),
    .test_mode  (test_mode_p2c),
    .scan_en    (scan_en_p2c),
    .sen_data   (sen_data_core),
    .sen_lv     (sen_lv_core),
    .sen_fv     (sen_fv_core),
    .oclk       (oclk_c2p),
    .ser_data   (ser_data_c2p),
    .ser_lv     (ser_lv_c2p),
    .ser_fv     (ser_fv_c2p),
    .scan_in    (scan_in_p2c),
    .scan_out   (scan_out_core)
  );

endmodule
