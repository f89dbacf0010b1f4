// the slice alone under a top, with every port brought out under its own name
module slice_top (
  input         core_clk,
  input         core_rst_n,
  input         ring_clk,
  input         ring_rst_n,
  input  [63:0] ev_data,
  input         ev_valid,
  input         ev_start,
  input         ev_end,
  output [63:0] rec_data,
  output        rec_valid,
  output        rec_start,
  output        rec_end,
  input         ring_in,
  output        ring_out,
  input         scan_en,
  input         test_mode,
  input  [8:0]  scan_in,
  output [8:0]  scan_out
);

  l2t_slice u_slice (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ev_data(ev_data),
    .ev_valid(ev_valid),
    .ev_start(ev_start),
    .ev_end(ev_end),
    .rec_data(rec_data),
    .rec_valid(rec_valid),
    .rec_start(rec_start),
    .rec_end(rec_end),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
