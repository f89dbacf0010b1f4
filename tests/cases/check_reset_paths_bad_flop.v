// an SRAM enable from a flop with an asynchronous reset, which the reset path check must refuse,
// next to an address bit and a configuration register path from a flop whose reset is tied off
module l2t_slice (core_clk, core_rst_n, test_mode, scan_en, write_in, address_in);
  input core_clk;
  input core_rst_n;
  input test_mode;
  input scan_en;
  input write_in;
  input address_in;

  wire one;
  wire zero;
  wire enable_q;
  wire address_q;
  wire test_mode_n;
  wire macro_enable;
  wire config_gclk;
  wire config_q;

  sg13g2_tiehi u_tie_one (.L_HI(one));
  sg13g2_tielo u_tie_zero (.L_LO(zero));

  sg13g2_dfrbpq_1 \u_collector.enable_q$_DFF_PN0_  (.CLK(core_clk), .D(write_in), .RESET_B(core_rst_n), .Q(enable_q));
  sg13g2_dfrbpq_1 \u_collector.address_q$_DFF_PP_  (.CLK(core_clk), .D(address_in), .RESET_B(one), .Q(address_q));

  sg13g2_inv_1 \u_sram.u_test_mode_n  (.A(test_mode), .Y(test_mode_n));
  sg13g2_and2_1 \u_sram.u_enable  (.A(enable_q), .B(test_mode_n), .X(macro_enable));

  RM_IHPSG13_1P_256x32_c2_bm_bist \u_sram.u_macro  (
    .A_CLK(core_clk),
    .A_MEN(macro_enable),
    .A_WEN(zero),
    .A_REN(zero),
    .A_ADDR({zero, zero, zero, zero, zero, zero, zero, address_q}),
    .A_DIN(32'h0),
    .A_BM(32'hffffffff),
    .A_DLY(one),
    .A_DOUT(),
    .A_BIST_CLK(zero),
    .A_BIST_EN(zero),
    .A_BIST_MEN(zero),
    .A_BIST_WEN(zero),
    .A_BIST_REN(zero),
    .A_BIST_ADDR(8'h0),
    .A_BIST_DIN(32'h0),
    .A_BIST_BM(32'h0)
  );

  sg13g2_slgcp_1 \u_config_regs.u_cg_config.u_cell  (.CLK(core_clk), .GATE(address_q), .SCE(scan_en), .GCLK(config_gclk));
  sg13g2_dfrbpq_1 \u_config_regs.cfg_stop$_DFFE_PN1P_  (.CLK(config_gclk), .D(address_q), .RESET_B(core_rst_n), .Q(config_q));
endmodule
