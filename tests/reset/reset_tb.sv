`timescale 1ns/1ps

module tb;

  localparam realtime CORE_PERIOD = 7.5ns;
  localparam realtime RING_PERIOD = 50ns;
  localparam int WATCH_CYCLES = 400;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'bx;
  logic        ring_rst_n = 1'bx;
  wire  [63:0] rec_data;
  wire         rec_valid;
  wire         rec_start;
  wire         rec_end;
  wire         ring_out;
  wire  [8:0]  scan_out;

  l2t_slice dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ev_data(64'd0),
    .ev_valid(1'b0),
    .ev_start(1'b0),
    .ev_end(1'b0),
    .rec_data(rec_data),
    .rec_valid(rec_valid),
    .rec_start(rec_start),
    .rec_end(rec_end),
    .ring_in(1'b0),
    .ring_out(ring_out),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  string phase = "";
  int samples;
  int unknowns;

  task automatic unknown(string name);
    if (unknowns < 10) $display("%s: %s is unknown at %t", phase, name, $realtime);
    unknowns++;
  endtask

  `define KNOWN(signal) if ($isunknown(signal)) unknown(`"signal`");

  // outputs and the control state behind them, sampled between core clock edges
  always @(negedge core_clk) begin
    if (phase != "") begin
      samples++;
      `KNOWN(rec_valid)
      `KNOWN(rec_start)
      `KNOWN(rec_end)
      `KNOWN(rec_data)
      `KNOWN(ring_out)
      `KNOWN(scan_out)
      if (rec_valid === 1'b0 && rec_data !== '0) begin
        $display("%s: rec_data is %h while rec_valid is low at %t", phase, rec_data, $realtime);
        unknowns++;
      end

      // resets
      `KNOWN(dut.rst_n)
      `KNOWN(dut.cfg_rst_n)
      `KNOWN(dut.ring_rst_sync_n)
      `KNOWN(dut.mem_rst_n)

      // event path
      `KNOWN(dut.beat_valid)
      `KNOWN(dut.evt_start)
      `KNOWN(dut.evt_end)
      `KNOWN(dut.evt_abort)
      `KNOWN(dut.receiver_busy)
      `KNOWN(dut.cluster_busy)
      `KNOWN(dut.timer_busy)
      `KNOWN(dut.match_start)
      `KNOWN(dut.load)
      `KNOWN(dut.match_busy)
      `KNOWN(dut.match_obj_valid)
      `KNOWN(dut.built_object_valid)
      `KNOWN(dut.obj_count)
      `KNOWN(dut.network_busy)
      `KNOWN(dut.record_begin)
      `KNOWN(dut.record_sent)
      `KNOWN(dut.u_record_tx.beat)
      `KNOWN(dut.busy_all)
      `KNOWN(dut.cfg_stop)

      // SRAM controls
      `KNOWN(dut.par_we)
      `KNOWN(dut.par_re)
      `KNOWN(dut.w_re)
      `KNOWN(dut.b_re)
      `KNOWN(dut.u_param_sram0.read_done)
      `KNOWN(dut.u_param_sram1.read_done)
      `KNOWN(dut.u_weight_sram0.read_done)
      `KNOWN(dut.u_weight_sram1.read_done)
      `KNOWN(dut.u_weight_sram2.read_done)
      `KNOWN(dut.u_weight_sram3.read_done)
      `KNOWN(dut.u_bias_sram.read_done)

      // ring and bridge
      `KNOWN(dut.ring_req)
      `KNOWN(dut.ring_ack)
      `KNOWN(dut.reg_write)
      `KNOWN(dut.ring_sram_we)
      `KNOWN(dut.ring_sram_re)
      `KNOWN(dut.u_ring_node.passing)
      `KNOWN(dut.u_ring_node.found)
      `KNOWN(dut.u_ring_node.command_state)
      `KNOWN(dut.u_ring_node.core_ready)
      `KNOWN(dut.reset_notice)
      `KNOWN(dut.reset_seen)
      `KNOWN(dut.u_ring_bridge.reset_pending)
      `KNOWN(dut.u_ring_bridge.seen_low)
    end
  end

  // the check starts two ring clocks into the reset, so that every wrapper flop without reset has been clocked
  task automatic run(string name, bit core, bit ring);
    int failed;
    if (core) core_rst_n = 1'b0;
    if (ring) ring_rst_n = 1'b0;
    repeat (2) @(posedge ring_clk);
    phase = name;
    samples = 0;
    unknowns = 0;
    repeat (3) @(posedge ring_clk);
    #1ns;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (WATCH_CYCLES) @(posedge core_clk);
    failed = unknowns;
    phase = "";
    if (failed != 0) begin
      $error("%s: %0d unknown or wrong values in %0d samples", name, failed, samples);
    end else begin
      $display("%s: %0d samples, every control signal known", name, samples);
    end
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 10);

    // The resets go low before the first clock edge. Clock edges with the reset
    // still unknown make the cluster queue's overflow assertion fail on X.
    #1ns;
    run("both resets", 1'b1, 1'b1);
    run("core reset alone", 1'b1, 1'b0);
    run("ring reset alone", 1'b0, 1'b1);
    $finish;
  end

endmodule
