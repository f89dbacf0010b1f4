module sram_256x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [31:0] din,
  input  logic [31:0] bm,
  output logic [31:0] dout_q
);

  logic        macro_enable;
  logic        read_done;
  logic        dout_gclk;
  logic [31:0] macro_dout;

  // the macro stays idle in test mode
  assign macro_enable = men & ~test_mode;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(macro_enable),
    .A_WEN(wen),
    .A_REN(ren),
    .A_ADDR(addr),
    .A_DIN(din),
    .A_DLY(1'b1),
    .A_DOUT(macro_dout),
    .A_BM(bm),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN('0),
    .A_BIST_BM('0)
  );

  // read_done needs no reset: every user holds men low while in reset, so it is
  // defined from the first clock edge on
  always_ff @(posedge clk) begin
    read_done <= macro_enable & ren;
  end

  clock_gate u_cg_dout (
    .clk(clk),
    .enable(read_done),
    .test_enable(scan_en),
    .gclk(dout_gclk)
  );

  always_ff @(posedge dout_gclk) begin
    dout_q <= macro_dout;
  end

endmodule
