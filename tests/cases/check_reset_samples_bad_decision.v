// a busy flag that the core reset clears, sampled by two flip-flops of the bridge, which the check
// must refuse, next to a flag sampled once and a configuration flag that needs both resets
module l2t_slice (core_clk, core_rst_n, ring_rst_n, test_mode, scan_en, beat_in);
  input core_clk;
  input core_rst_n;
  input ring_rst_n;
  input test_mode;
  input scan_en;
  input beat_in;

  wire busy_q;
  wire busy_n;
  wire other_q;
  wire both_rst_n;
  wire stop_q;

  sg13g2_dfrbpq_1 \u_ev_receiver.busy_q$_DFF_PN0_  (.CLK(core_clk), .D(beat_in), .RESET_B(core_rst_n), .Q(busy_q));
  sg13g2_dfrbpq_1 \u_ev_receiver.other_q$_DFF_PN0_  (.CLK(core_clk), .D(beat_in), .RESET_B(core_rst_n), .Q(other_q));
  sg13g2_inv_1 \u_ring_bridge.u_busy_n  (.A(busy_q), .Y(busy_n));
  sg13g2_dfrbpq_1 \u_ring_bridge.state_q$_DFF_P_  (.CLK(core_clk), .D(busy_n), .RESET_B(1'b1), .Q());
  sg13g2_dfrbpq_1 \u_ring_bridge.result_rejected_q$_DFF_P_  (.CLK(core_clk), .D(busy_q), .RESET_B(1'b1), .Q());
  sg13g2_dfrbpq_1 \u_ring_bridge.held_q$_DFF_P_  (.CLK(core_clk), .D(other_q), .RESET_B(1'b1), .Q());

  sg13g2_or2_1 \u_both_reset  (.A(core_rst_n), .B(ring_rst_n), .X(both_rst_n));
  sg13g2_dfrbpq_1 \u_config_regs.stop_q$_DFF_PN1_  (.CLK(core_clk), .D(beat_in), .RESET_B(both_rst_n), .Q(stop_q));
  sg13g2_dfrbpq_1 \u_ring_bridge.stop_a_q$_DFF_P_  (.CLK(core_clk), .D(stop_q), .RESET_B(1'b1), .Q());
  sg13g2_dfrbpq_1 \u_ring_bridge.stop_b_q$_DFF_P_  (.CLK(core_clk), .D(stop_q), .RESET_B(1'b1), .Q());
endmodule
