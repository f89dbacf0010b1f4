`timescale 1ns / 1ps

// The bench drives inputs and samples outputs on the falling clock edge. This wrapper moves the inputs of the
// routed netlist to the latest time that the specification's port budgets allow, measured from the mean clock
// arrival at the registers (+core_arrival_ns, +ring_arrival_ns), and reports when the outputs settle.
module l2t_slice (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [63:0] ev_data,
  input  logic        ev_valid,
  input  logic        ev_start,
  input  logic        ev_end,
  output logic [63:0] rec_data,
  output logic        rec_valid,
  output logic        rec_start,
  output logic        rec_end,
  input  logic        ring_in,
  output logic        ring_out,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // budgets
  localparam real EVENT_INPUT_MAX = 3.0;
  localparam real RING_INPUT_MAX_SHARE = 0.45;

  real core_arrival;
  real ring_arrival;
  real core_period;
  real ring_period;
  real event_delay;
  real ring_clock_delay;
  real ring_in_delay;

  logic [63:0] ev_data_late;
  logic        ev_valid_late;
  logic        ev_start_late;
  logic        ev_end_late;
  logic        ring_clk_late;
  logic        ring_in_late;

  l2t_slice_routed routed (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk_late),
    .ring_rst_n(ring_rst_n),
    .ev_data(ev_data_late),
    .ev_valid(ev_valid_late),
    .ev_start(ev_start_late),
    .ev_end(ev_end_late),
    .rec_data(rec_data),
    .rec_valid(rec_valid),
    .rec_start(rec_start),
    .rec_end(rec_end),
    .ring_in(ring_in_late),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // the falling edge is half a period after the rising one
  function automatic real positive(real value);
    return value > 0.0 ? value : 0.0;
  endfunction

  function automatic void ring_delays(real period);
    ring_clock_delay = positive(period / 2.0 - RING_INPUT_MAX_SHARE * period - ring_arrival);
    ring_in_delay = positive(ring_arrival + RING_INPUT_MAX_SHARE * period + ring_clock_delay - period / 2.0);
    $display("port timing: ring_clk %.2f ns at %.3f ns, ring_clk delayed %.3f ns, ring_in delayed %.3f ns (%.3f ns after the registers' edge)",
             period, $realtime, ring_clock_delay, ring_in_delay,
             period / 2.0 + ring_in_delay - ring_clock_delay - ring_arrival);
  endfunction

  initial begin
    if (!$value$plusargs("core_arrival_ns=%f", core_arrival)) $fatal(1, "port timing: no +core_arrival_ns");
    if (!$value$plusargs("ring_arrival_ns=%f", ring_arrival)) $fatal(1, "port timing: no +ring_arrival_ns");
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 7.5;
    if (!$value$plusargs("ring_ns=%f", ring_period)) ring_period = 10.0;
    event_delay = core_arrival + EVENT_INPUT_MAX - core_period / 2.0;
    if (event_delay < 0.0)
      $fatal(1, "port timing: ev_* change %.3f ns after the registers' edge, later than the budget of %.1f ns",
             core_period / 2.0 - core_arrival, EVENT_INPUT_MAX);
    $display("port timing: ev_* delayed %.3f ns (%.3f ns after the registers' edge)", event_delay,
             core_period / 2.0 + event_delay - core_arrival);
    ring_delays(ring_period);
  end

  // inputs, moved by transport delays
  always @(ev_data) ev_data_late <= #(event_delay) ev_data;
  always @(ev_valid) ev_valid_late <= #(event_delay) ev_valid;
  always @(ev_start) ev_start_late <= #(event_delay) ev_start;
  always @(ev_end) ev_end_late <= #(event_delay) ev_end;
  always @(ring_in) ring_in_late <= #(ring_in_delay) ring_in;
  always @(ring_clk) ring_clk_late <= #(ring_clock_delay) ring_clk;

  // last rising edges
  realtime ring_rise;
  realtime core_rise;
  initial begin
    ring_rise = -1.0;
    core_rise = -1.0;
  end

  // the bench changes the ring clock period between cases
  always @(posedge ring_clk) begin
    if (ring_rise >= 0.0 && ($realtime - ring_rise - ring_period > 0.01 || ring_period - ($realtime - ring_rise) > 0.01)) begin
      ring_period = $realtime - ring_rise;
      ring_delays(ring_period);
    end
    ring_rise = $realtime;
  end

  // reset edges, with the time left to the next rising edge at the netlist's clock port
  always @(core_rst_n)
    $display("port timing: core_rst_n %b at %.3f ns, %.3f ns before core_clk rises", core_rst_n, $realtime,
             core_rise + core_period - $realtime);
  always @(ring_rst_n)
    $display("port timing: ring_rst_n %b at %.3f ns, %.3f ns before ring_clk rises, ring_clk %.2f ns", ring_rst_n,
             $realtime, ring_rise + ring_period + ring_clock_delay - $realtime, ring_period);

  // outputs: latest change after the rising edge that launched it, outside cycles that a reset touches
  realtime record_latest;
  realtime ring_out_latest;
  bit core_reset_seen;
  bit ring_reset_seen;
  initial begin
    record_latest = 0.0;
    ring_out_latest = 0.0;
  end

  always @(posedge core_clk) begin
    core_rise = $realtime;
    core_reset_seen = !core_rst_n;
  end
  always @(negedge core_rst_n) core_reset_seen = 1;
  always @(negedge ring_rst_n) ring_reset_seen = 1;
  always @(posedge ring_clk) ring_reset_seen = !ring_rst_n;

  always @(rec_data or rec_valid or rec_start or rec_end)
    if (core_rise >= 0.0 && !core_reset_seen && $realtime - core_rise > record_latest) record_latest = $realtime - core_rise;
  always @(ring_out)
    if (ring_rise >= 0.0 && !ring_reset_seen && $realtime - ring_rise > ring_out_latest) ring_out_latest = $realtime - ring_rise;

  final begin
    $display("port timing: rec_* settle at most %.3f ns after core_clk rises, the bench samples at %.3f ns",
             record_latest, core_period / 2.0);
    $display("port timing: ring_out settles at most %.3f ns after ring_clk rises, the bench samples at %.3f ns",
             ring_out_latest, ring_period / 2.0);
  end

endmodule
