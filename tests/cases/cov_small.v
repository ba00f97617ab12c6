// ============================================================================
// cov_small.v : two-chain netlist for the coverage accounting
// ============================================================================

module cov_small (core_clk,
    pclk_in,
    pclk_rst_n,
    rst_n,
    scan_en,
    test_mode,
    scan_in,
    scan_out,
    sen_data,
    ser_data);
 input core_clk;
 input pclk_in;
 input pclk_rst_n;
 input rst_n;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input [1:0] sen_data;
 output [0:0] ser_data;

 wire core_clk_p2c;
 wire pclk_p2c;
 wire rst_p2c;
 wire pclk_rst_p2c;
 wire scan_en_p2c;
 wire test_mode_p2c;

 sg13g2_IOPadIn u_pad_core_clk (.p2c(core_clk_p2c),
    .pad(core_clk));
 sg13g2_IOPadIn u_pad_pclk (.p2c(pclk_p2c),
    .pad(pclk_in));
 sg13g2_IOPadIn u_pad_rst (.p2c(rst_p2c),
    .pad(rst_n));
 sg13g2_IOPadIn u_pad_pclk_rst (.p2c(pclk_rst_p2c),
    .pad(pclk_rst_n));
 sg13g2_IOPadIn u_pad_scan_en (.p2c(scan_en_p2c),
    .pad(scan_en));
 sg13g2_IOPadIn u_pad_test_mode (.p2c(test_mode_p2c),
    .pad(test_mode));
 sg13g2_IOPadIn \g_scan[0].u_pad_in  (.p2c(\scan_in_p2c[0] ),
    .pad(scan_in[0]));
 sg13g2_IOPadIn \g_scan[1].u_pad_in  (.p2c(\scan_in_p2c[1] ),
    .pad(scan_in[1]));
 sg13g2_IOPadIn \g_sen_data[0].u_pad  (.p2c(\sen_p2c[0] ),
    .pad(sen_data[0]));
 sg13g2_IOPadIn \g_sen_data[1].u_pad  (.p2c(\sen_p2c[1] ),
    .pad(sen_data[1]));
 sg13g2_IOPadOut16mA \g_scan[0].u_pad_out  (.c2p(scan_out_c2p_0),
    .pad(scan_out[0]));
 sg13g2_IOPadOut16mA \g_scan[1].u_pad_out  (.c2p(scan_out_c2p_1),
    .pad(scan_out[1]));
 sg13g2_IOPadOut16mA \g_ser_data[0].u_pad  (.c2p(ser_data_c2p_0),
    .pad(ser_data[0]));
 bondpad_70x70 \IO_BOND_g_scan[0].u_pad_in  (.pad(scan_in[0]));
 sg13g2_Corner IO_CORNER_NORTH_EAST_INST ();

 sg13g2_buf_2 clkbuf_core (.A(core_clk_p2c),
    .X(clock_core));
 sg13g2_buf_2 clkbuf_pclk (.A(pclk_p2c),
    .X(clock_pclk));
 sg13g2_slgcp_1 \u_core/u_small/gate  (.GATE(\u_core/u_small/r0_q ),
    .SCE(scan_enable),
    .CLK(clock_core),
    .GCLK(clock_gated));
 sg13g2_buf_1 se_buf (.A(scan_en_p2c),
    .X(scan_enable));
 sg13g2_buf_1 rst_buf (.A(rst_p2c),
    .X(reset_core));
 sg13g2_tiehi \u_core/u_small/tie_r2  (.L_HI(\u_core/u_small/r2_reset ));

 sg13g2_sdfrbpq_1 \u_core/u_small/r0  (.CLK(clock_core),
    .RESET_B(reset_core),
    .SCD(\scan_in_p2c[0] ),
    .D(\u_core/u_small/r0_d ),
    .SCE(scan_enable),
    .Q(\u_core/u_small/r0_q ));
 sg13g2_sdfrbpq_1 \u_core/u_small/r1  (.CLK(clock_core),
    .RESET_B(reset_core),
    .SCD(\u_core/u_small/r0_q ),
    .D(\u_core/u_small/r1_d ),
    .SCE(scan_enable),
    .Q(\u_core/u_small/r1_q ));
 sg13g2_buf_1 scan_tap_r1 (.A(\u_core/u_small/r1_q ),
    .X(r1_tap));
 sg13g2_sdfrbpq_1 \u_core/u_small/r2  (.CLK(clock_gated),
    .RESET_B(\u_core/u_small/r2_reset ),
    .SCD(r1_tap),
    .D(\u_core/u_small/r2_d ),
    .SCE(scan_enable),
    .Q(scan_out_c2p_0));
 sg13g2_sdfrbpq_1 \u_core/u_pclk/p0  (.CLK(clock_pclk),
    .RESET_B(pclk_rst_p2c),
    .SCD(\scan_in_p2c[1] ),
    .D(\u_core/u_small/r1_q ),
    .SCE(scan_enable),
    .Q(\u_core/u_pclk/p0_q ));
 sg13g2_sdfrbpq_1 \u_core/u_pclk/p1  (.CLK(clock_pclk),
    .RESET_B(pclk_rst_p2c),
    .SCD(\u_core/u_pclk/p0_q ),
    .D(\u_core/u_pclk/p1_d ),
    .SCE(scan_enable),
    .Q(scan_out_c2p_1));

 sg13g2_xor2_1 _101_ (.A(\sen_p2c[0] ),
    .B(scan_out_c2p_0),
    .X(\u_core/u_small/r0_d ));
 sg13g2_nand2_1 _102_ (.A(\u_core/u_small/r0_q ),
    .B(\sen_p2c[1] ),
    .Y(\u_core/u_small/r1_d ));
 sg13g2_inv_1 _103_ (.A(\u_core/u_small/r1_q ),
    .Y(\u_core/u_small/r2_d ));
 sg13g2_nor2_1 _104_ (.A(\u_core/u_pclk/p0_q ),
    .B(scan_out_c2p_0),
    .Y(\u_core/u_pclk/p1_d ));
 sg13g2_and2_1 _105_ (.A(scan_out_c2p_1),
    .B(\u_core/u_small/r0_q ),
    .X(_001_));
 sg13g2_mux2_1 _106_ (.A0(_001_),
    .A1(\u_core/u_small/r1_q ),
    .S(test_mode_p2c),
    .X(ser_data_c2p_0));

 sg13g2_tielo spare_g00_tielo_0 (.L_LO(spare_g00_low_0));
 sg13g2_nand2_1 spare_g00_nand2_0 (.A(spare_g00_low_0),
    .B(spare_g00_low_0));
 sg13g2_antennanp ANTENNA_1 (.A(\u_core/u_small/r1_q ));
 sg13g2_fill_1 FILLER_0_0 ();
 sg13g2_decap_4 FILLER_0_1 ();
endmodule
