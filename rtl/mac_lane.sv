module mac_lane (
  input  logic              weight_clk,
  input  logic              product_clk,
  input  logic              acc_clk,
  input  logic              bias_clk,
  input  logic              act_clk,
  input  logic        [7:0] weight_in,
  input  logic signed [8:0] x,
  input  logic              first,
  input  logic              last,
  input  logic       [15:0] bias_in,
  input  logic        [3:0] shift,
  input  logic              capture,
  input  logic        [7:0] act_in,
  output logic       [15:0] bias_out,
  output logic        [7:0] act_out
);

  logic signed [7:0]  weight_q;
  logic signed [15:0] product;
  logic signed [15:0] product_q;
  logic signed [23:0] acc_q;
  logic signed [15:0] bias_q;
  logic signed [23:0] start;
  logic signed [23:0] addend;
  logic signed [23:0] shifted;
  logic        [7:0]  activation;
  logic        [7:0]  act_q;

  always_ff @(posedge weight_clk) begin
    weight_q <= weight_in;
  end

  // x is an 8-bit value sign- or zero-extended, never below -128, so the
  // product of a 9 x 8 multiply always fits in 16 bits.
  assign product = x * weight_q;

  always_ff @(posedge product_clk) begin
    product_q <= product;
  end

  // The bias joins with the last product of the group rather than the first,
  // so the first group needs no bias read ahead of the load.
  assign start = first ? 24'sd0 : acc_q;
  assign addend = last ? 24'(bias_q) : 24'sd0;

  always_ff @(posedge acc_clk) begin
    acc_q <= start + 24'(product_q) + addend;
  end

  // bias shift chain
  always_ff @(posedge bias_clk) begin
    bias_q <= bias_in;
  end

  assign bias_out = bias_q;

  assign shifted = acc_q >>> shift;

  // clip to 0..255
  always_comb begin
    if (shifted < 0) begin
      activation = 8'd0;
    end else if (shifted > 24'sd255) begin
      activation = 8'd255;
    end else begin
      activation = shifted[7:0];
    end
  end

  // activation hold and shift chain
  always_ff @(posedge act_clk) begin
    if (capture) begin
      act_q <= activation;
    end else begin
      act_q <= act_in;
    end
  end

  assign act_out = act_q;

endmodule
