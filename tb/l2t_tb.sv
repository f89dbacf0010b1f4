`timescale 1ns / 1ps

module l2t_tb;
  import l2t_model_pkg::*;
  import l2t_stimulus_pkg::*;

  localparam int G = 128;

  localparam logic [15:0] CONTROL = 16'h0;
  localparam logic [15:0] STATUS = 16'h1;
  localparam logic [15:0] THRESHOLD = 16'h2;
  localparam logic [15:0] WINDOW = 16'h3;
  localparam logic [15:0] SEED_ORDER = 16'h4;
  localparam logic [15:0] NETWORK = 16'h5;
  localparam logic [15:0] EVENT_COUNT = 16'h8;
  localparam logic [15:0] DROP_COUNT = 16'h9;
  localparam logic [15:0] ERROR_FLAGS = 16'hA;
  localparam logic [15:0] REJECT_COUNT = 16'hB;
  localparam logic [15:0] ID = 16'hC;

  localparam logic [2:0] NOP = 3'd0;
  localparam logic [2:0] WRITE = 3'd1;
  localparam logic [2:0] READ = 3'd2;
  localparam logic [2:0] QUERY = 3'd3;

  localparam int FLAG_FRAMING = 1;
  localparam int FLAG_GAP = 2;
  localparam int FLAG_INTERVAL = 4;
  localparam int FLAG_STOPPED = 8;
  localparam real RESET_TO_OUTPUT_NS = 7.5;

  // ports
  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;
  logic [63:0] ev_data;
  logic ev_valid;
  logic ev_start;
  logic ev_end;
  logic [63:0] rec_data;
  logic rec_valid;
  logic rec_start;
  logic rec_end;
  logic ring_in;
  logic ring_out;
  logic [8:0] scan_out;
  logic test_mode;

  initial test_mode = 0;

  l2t_slice dut (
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
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  real core_period;
  real ring_period;
  realtime core_reset_fall;
  int seed;

  // +fixed_phase gives every case of a phase sweep the same target, which the phase coverage must fail
  bit fixed_phase;

  // The ring clock's default period shares no short common multiple with either grade's core_clk period
  // (10.27 against 7.5 ns repeats only after 7.7 us, against 6.666 ns after 34 ms), so the ring edges
  // drift over the whole core_clk period in every run.
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "events";
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 7.5;
    if (!$value$plusargs("ring_ns=%f", ring_period)) ring_period = 10.27;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    fixed_phase = $test$plusargs("fixed_phase");
  end

  // clocks
  initial begin
    core_clk = 0;
    #0.001;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // The ring clock starts off the core grid so that no two edges coincide. A case that sweeps the phase
  // between the clocks stretches one low phase of ring_clk by ring_stretch (see ring_negedge_at).
  realtime ring_stretch;
  bit ring_stretch_armed;
  initial begin
    ring_stretch = 0.0;
    ring_stretch_armed = 0;
    ring_clk = 0;
    #1.234;
    forever begin
      #(ring_period / 2.0) ring_clk = 1;
      #(ring_period / 2.0) ring_clk = 0;
      if (ring_stretch_armed) begin
        #(ring_stretch);
        ring_stretch_armed = 0;
      end
    end
  end

  longint cycle;
  initial cycle = 0;
  always @(posedge core_clk) cycle <= cycle + 1;

  // the last rising edge of core_clk, and the value that cycle takes at it
  realtime core_rise_time;
  longint core_rise_cycle;
  initial begin
    core_rise_time = 0.001 - core_period / 2.0;
    core_rise_cycle = 0;
  end
  always @(posedge core_clk) begin
    core_rise_time = $realtime;
    core_rise_cycle = core_rise_cycle + 1;
  end

  // the time of the rising edge at which cycle becomes c
  function automatic realtime cycle_edge(longint c);
    return core_rise_time + real'(c - core_rise_cycle) * core_period;
  endfunction

  // Phase of an asynchronous event against core_clk: the time from the event to the next rising edge of
  // core_clk, in (0, period]. This is the lead of the interface document (section Resets): a release with
  // a lead of 2.0 ns or more is taken at edge 2.
  localparam real RELEASE_WINDOW_NS = 2.0;
  localparam real PHASE_STEP_NS = 0.5;

  function automatic real lead_of(realtime t);
    real x;
    x = t - core_rise_time;
    x = x - core_period * $floor(x / core_period);
    if (x > core_period - 0.0005) x = 0.0;
    return core_period - x;
  endfunction

  // the first time at or after t at which an event has the given lead
  function automatic realtime time_with_lead(realtime t, real lead);
    realtime next_edge;
    next_edge = t + lead_of(t);
    if (next_edge - lead < t - 0.0005) next_edge = next_edge + core_period;
    return next_edge - lead;
  endfunction

  // target lead of case n of count cases: evenly spaced over the period, in an interleaved order
  function automatic real phase_target(int n, int count, int stride);
    int k;
    if (fixed_phase) return 0.5 * core_period;
    for (int d = 2; d <= stride; d++)
      if (stride % d == 0 && count % d == 0) stride = 1;
    k = (n * stride) % count;
    return (real'(k) + 0.5) * core_period / real'(count);
  endfunction

  // phases covered, by the name of the crossing, with the slowest and fastest ring clock of its cases
  real phase_leads [string][$];
  real phase_ring_min [string];
  real phase_ring_max [string];

  function automatic void expect_phases(string name);
    phase_leads[name] = {};
    phase_ring_min[name] = 0.0;
    phase_ring_max[name] = 0.0;
  endfunction

  function automatic void note_phase(string name, realtime t);
    if (!phase_leads.exists(name)) expect_phases(name);
    if (phase_leads[name].size() == 0 || ring_period < phase_ring_min[name]) phase_ring_min[name] = ring_period;
    if (phase_leads[name].size() == 0 || ring_period > phase_ring_max[name]) phase_ring_max[name] = ring_period;
    phase_leads[name].push_back(lead_of(t));
  endfunction

  // each crossing's leads must cover the whole period in steps of at most PHASE_STEP_NS
  function automatic void report_phases();
    foreach (phase_leads[name]) begin
      real leads [$];
      real gap, largest;
      int window;
      string text;
      leads = phase_leads[name];
      leads.sort();
      if (leads.size() == 0) begin
        fail($sformatf("phase coverage: %s: no case ran", name));
        continue;
      end
      largest = leads[0] + core_period - leads[leads.size() - 1];
      window = 0;
      text = "";
      foreach (leads[i]) begin
        if (i > 0) begin
          gap = leads[i] - leads[i - 1];
          if (gap > largest) largest = gap;
        end
        if (leads[i] < RELEASE_WINDOW_NS) window++;
        text = {text, $sformatf(" %.2f", leads[i])};
      end
      $display("phase coverage: %s: %0d cases, core_clk %.3f ns, ring_clk %s ns, largest step %.3f ns, %0d inside the %.1f ns window; leads (ns):%s",
               name, leads.size(), core_period,
               (phase_ring_min[name] == phase_ring_max[name]) ? $sformatf("%.3f", phase_ring_min[name])
                 : $sformatf("%.3f to %.3f", phase_ring_min[name], phase_ring_max[name]),
               largest, window, RELEASE_WINDOW_NS, text);
      if (largest > PHASE_STEP_NS + 0.0005)
        fail($sformatf("phase coverage: %s: a step of %.3f ns between covered leads, more than %.1f ns", name,
                       largest, PHASE_STEP_NS));
    end
  endfunction

  // failures
  int errors;
  initial errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("BENCH FAIL: %s (%.1f ns, cycle %0d)", message, $realtime, cycle);
  endfunction

  // model and setup
  l2t_model model;
  l2t_stimulus stim;
  int lanes;
  int period_p;
  int latency_d;
  logic [31:0] config_threshold;
  logic [31:0] config_window;
  logic [31:0] config_seed_order;
  logic [31:0] config_network;
  bit stop_state;

  // record monitor

  typedef struct {
    record_beats_t record;
    longint end_cycle;
    int number;
    event_beats_t beats;
    logic [31:0] settings [4];
  } expect_t;

  expect_t expected [$];
  bit monitor_on;
  bit in_record;
  int beat_index;
  longint record_cycle;
  longint first_latency;
  int records_checked;
  int records_since_clear;
  int events_checked;
  logic [63:0] received [9];
  logic [63:0] last_record [9];
  longint record_starts [$];

  initial begin
    monitor_on = 0;
    in_record = 0;
    beat_index = 0;
    first_latency = -1;
    records_checked = 0;
    records_since_clear = 0;
    events_checked = 0;
  end

  // rec_valid may fall up to RESET_TO_OUTPUT_NS after core_rst_n, through its own reset synchronizer
  always @(negedge core_rst_n) core_reset_fall = $realtime;

  always @(negedge core_clk) begin
    if (monitor_on) begin
      if (!core_rst_n) begin
        if (rec_valid !== 1'b0 && $realtime - core_reset_fall >= RESET_TO_OUTPUT_NS)
          fail("rec_valid set during core reset");
        in_record = 0;
      end else if (rec_valid !== 1'b1) begin
        if (rec_valid !== 1'b0 || rec_start !== 1'b0 || rec_end !== 1'b0 || rec_data !== 64'd0)
          fail($sformatf("record lines not zero without rec_valid: valid %b start %b end %b data %h",
                         rec_valid, rec_start, rec_end, rec_data));
        if (in_record) begin
          fail($sformatf("record broken off after beat %0d", beat_index - 1));
          in_record = 0;
        end
      end else begin
        if (!in_record) begin
          if (rec_start !== 1'b1) fail("record beat 0 without rec_start");
          in_record = 1;
          beat_index = 0;
          record_cycle = cycle;
        end else if (rec_start !== 1'b0) begin
          fail($sformatf("rec_start on record beat %0d", beat_index));
        end
        received[beat_index] = rec_data;
        if (beat_index == 8) begin
          if (rec_end !== 1'b1) fail("record beat 8 without rec_end");
          in_record = 0;
          compare_record();
        end else begin
          if (rec_end !== 1'b0) fail($sformatf("rec_end on record beat %0d", beat_index));
          beat_index++;
        end
      end

      if (expected.size() > 0 && !in_record && latency_d > 0 &&
          cycle > expected[0].end_cycle + latency_d + 64) begin
        fail($sformatf("no record for event %0d (end marker in cycle %0d)",
                       expected[0].number, expected[0].end_cycle));
        void'(expected.pop_front());
      end
    end
  end

  function automatic void compare_record();
    expect_t item;
    longint latency;
    bit mismatch;
    if (expected.size() == 0) begin
      fail($sformatf("record without an accepted event: beat 0 %h", received[0]));
      return;
    end
    item = expected.pop_front();
    latency = record_cycle - item.end_cycle;
    if (first_latency < 0) begin
      first_latency = latency;
      $display("FIGURE latency_cycles %0d", latency);
      if (latency != latency_d)
        fail($sformatf("latency %0d cycles, the interface gives D = %0d", latency, latency_d));
    end else if (latency != first_latency) begin
      fail($sformatf("event %0d: latency %0d cycles, first record had %0d",
                     item.number, latency, first_latency));
    end
    record_starts.push_back(record_cycle);
    last_record = received;

    mismatch = 0;
    for (int b = 0; b < 9; b++)
      if (received[b] !== item.record[b]) mismatch = 1;
    if (mismatch) begin
      fail($sformatf("event %0d: record differs from the model", item.number));
      if (errors <= 40) explain(item);
    end
    records_checked++;
    records_since_clear++;
  endfunction

  function automatic void explain(const ref expect_t item);
    l2t_model replay;
    replay = new(lanes);
    replay.weight_sram = model.weight_sram;
    replay.bias_sram = model.bias_sram;
    replay.threshold = item.settings[0];
    replay.window = item.settings[1];
    replay.seed_order = item.settings[2];
    replay.network = item.settings[3];
    replay.run(item.beats);
    for (int b = 0; b < 9; b++)
      $display("  beat %0d  got %h  model %h%s", b, received[b], item.record[b],
               (received[b] !== item.record[b]) ? "  <<" : "");
    replay.print_clusters();
    replay.print_objects();
  endfunction

  // event driver and receiver prediction

  typedef struct {
    bit valid;
    bit start;
    bit last;
    logic [63:0] data;
  } port_beat_t;

  typedef enum {RX_IDLE, RX_EVENT, RX_IGNORE} rx_state_t;

  rx_state_t rx_state;
  int rx_count;
  event_beats_t rx_beats;
  bit have_accepted;
  longint last_accepted_end;
  int expect_drops;
  logic [3:0] expect_flags;
  int events_accepted;
  bit driver_busy;

  initial begin
    ev_valid = 0;
    ev_start = 0;
    ev_end = 0;
    ev_data = 0;
    rx_state = RX_IDLE;
    rx_count = 0;
    have_accepted = 0;
    last_accepted_end = 0;
    expect_drops = 0;
    expect_flags = 0;
    events_accepted = 0;
    driver_busy = 0;
  end

  function automatic void drop_event(int flag, bit ignore_rest);
    expect_drops++;
    expect_flags |= 4'(flag);
    rx_state = ignore_rest ? RX_IGNORE : RX_IDLE;
  endfunction

  function automatic void predict_beat(port_beat_t b, longint now);
    case (rx_state)
      RX_IDLE: begin
        if (!b.start) begin
          expect_flags |= 4'(FLAG_FRAMING);
        end else if (b.last) begin
          drop_event(FLAG_FRAMING, 0);
        end else if (stop_state) begin
          drop_event(FLAG_STOPPED, 1);
        end else if (have_accepted && now - last_accepted_end < G) begin
          drop_event(FLAG_GAP, 1);
        end else begin
          rx_state = RX_EVENT;
          rx_beats[0] = b.data;
          rx_count = 1;
        end
      end
      RX_EVENT: begin
        if (b.start) begin
          drop_event(FLAG_FRAMING, !b.last);
        end else begin
          rx_beats[rx_count] = b.data;
          rx_count++;
          if (b.last) begin
            if (rx_count < BEATS) drop_event(FLAG_FRAMING, 0);
            else if (have_accepted && now - last_accepted_end < period_p) drop_event(FLAG_INTERVAL, 0);
            else accept_event(now);
          end else if (rx_count == BEATS) begin
            drop_event(FLAG_FRAMING, 1);
          end
        end
      end
      default: begin
        if (b.last) rx_state = RX_IDLE;
      end
    endcase
  endfunction

  function automatic void accept_event(longint now);
    expect_t item;
    rx_state = RX_IDLE;
    have_accepted = 1;
    last_accepted_end = now;
    model.run(rx_beats);
    item.record = model.record;
    item.end_cycle = now;
    item.number = events_accepted;
    item.beats = rx_beats;
    item.settings = '{model.threshold, model.window, model.seed_order, model.network};
    expected.push_back(item);
    events_accepted++;
    events_checked++;
  endfunction

  function automatic void reset_prediction();
    rx_state = RX_IDLE;
    have_accepted = 0;
    expect_drops = 0;
    expect_flags = 0;
    expected.delete();
    records_since_clear = 0;
  endfunction

  function automatic void drive_idle();
    logic [31:0] noise;
    noise = stim.random32();
    ev_valid = 0;
    ev_start = noise[0];
    ev_end = noise[1];
    ev_data = {stim.random32(), noise};
  endfunction

  // one process drives every stream, one entry per cycle from its start cycle, and stops
  // early when the core reset asserts
  port_beat_t job_stream [$];
  longint job_start;
  longint job_first_cycle;
  bit job_pending;
  int jobs_issued;
  int jobs_done;

  initial begin
    job_pending = 0;
    jobs_issued = 0;
    jobs_done = 0;
    forever begin
      @(negedge core_clk);
      if (!job_pending) continue;
      driver_busy = 1;
      job_pending = 0;
      while (cycle < job_start && core_rst_n) begin
        drive_idle();
        @(negedge core_clk);
      end
      job_first_cycle = cycle;
      foreach (job_stream[i]) begin
        if (!core_rst_n) break;
        if (job_stream[i].valid) begin
          ev_valid = 1;
          ev_start = job_stream[i].start;
          ev_end = job_stream[i].last;
          ev_data = job_stream[i].data;
          predict_beat(job_stream[i], cycle);
        end else begin
          drive_idle();
        end
        @(negedge core_clk);
      end
      drive_idle();
      driver_busy = 0;
      jobs_done++;
    end
  end

  task automatic wait_driver();
    while (job_pending || driver_busy || jobs_done < jobs_issued) @(negedge core_clk);
  endtask

  task automatic launch_sequence(port_beat_t stream [$], longint start_cycle);
    wait_driver();
    job_stream = stream;
    job_start = start_cycle;
    job_pending = 1;
    jobs_issued++;
  endtask

  task automatic drive_sequence(port_beat_t stream [$], longint start_cycle);
    launch_sequence(stream, start_cycle);
    wait_driver();
  endtask

  function automatic void append_event(ref port_beat_t stream [$], input event_beats_t beats,
                                       input int spread);
    int gaps [BEATS];
    foreach (gaps[i]) gaps[i] = 0;
    for (int s = 0; s < spread; s++) gaps[stim.random_range(1, BEATS - 1)]++;
    for (int i = 0; i < BEATS; i++) begin
      for (int g = 0; g < gaps[i]; g++) stream.push_back('{0, 0, 0, 64'd0});
      stream.push_back('{1, i == 0, i == BEATS - 1, beats[i]});
    end
  endfunction

  // the earliest legal start, given the idle cycles spread inside the event
  function automatic longint legal_start(int spread);
    longint start;
    start = cycle + 2;
    if (have_accepted) begin
      if (start < last_accepted_end + G) start = last_accepted_end + G;
      if (start < last_accepted_end + period_p - (BEATS - 1) - spread)
        start = last_accepted_end + period_p - (BEATS - 1) - spread;
    end
    return start;
  endfunction

  task automatic send_event(event_beats_t beats, int spread = 0, int extra = 0);
    port_beat_t stream [$];
    append_event(stream, beats, spread);
    drive_sequence(stream, legal_start(spread) + extra);
  endtask

  task automatic wait_records(int limit = 2000);
    int waited;
    wait_driver();
    waited = 0;
    while ((expected.size() > 0 || in_record) && waited < limit + latency_d) begin
      @(negedge core_clk);
      waited++;
    end
    if (expected.size() > 0) fail($sformatf("%0d records missing", expected.size()));
    repeat (16) @(negedge core_clk);
  endtask

  // ring master

  typedef struct {
    logic [59:0] frame;
    realtime start_time;
  } sent_t;

  typedef struct {
    logic [59:0] sent;
    logic [59:0] got;
  } reply_t;

  logic [59:0] tx_frames [$];
  sent_t sent_frames [$];
  reply_t replies [$];
  logic [59:0] tx_current;
  int tx_bits;
  logic [59:0] rx_frame;
  int rx_bits;
  bit ring_monitor_on;
  logic [31:0] readback;
  int expect_rejects;
  int ring_frames;

  initial begin
    ring_in = 0;
    tx_bits = 0;
    rx_bits = 0;
    ring_monitor_on = 0;
    expect_rejects = 0;
    ring_frames = 0;
    readback = 0;
  end

  function automatic logic [59:0] make_frame(logic [3:0] hop, logic [2:0] command,
                                             logic [15:0] address, logic [31:0] data);
    return {1'b1, hop, command, 4'd0, address, data};
  endfunction

  always @(negedge ring_clk) begin
    if (tx_bits == 0 && tx_frames.size() > 0) begin
      tx_current = tx_frames.pop_front();
      tx_bits = 60;
      sent_frames.push_back('{tx_current, $realtime});
    end
    if (tx_bits > 0) begin
      ring_in = tx_current[tx_bits - 1];
      tx_bits--;
    end else begin
      ring_in = 0;
    end
  end

  always @(negedge ring_clk) begin
    if (!ring_monitor_on || !ring_rst_n) begin
      rx_bits = 0;
    end else if (rx_bits == 0) begin
      if (ring_out === 1'b1) begin
        rx_frame = 60'd1;
        rx_bits = 1;
      end else if (ring_out !== 1'b0) begin
        fail("ring_out unknown between frames");
      end
    end else begin
      rx_frame = {rx_frame[58:0], ring_out};
      rx_bits++;
      if (rx_bits == 60) begin
        rx_bits = 0;
        deliver_frame(rx_frame);
      end
    end
  end

  function automatic void deliver_frame(logic [59:0] got);
    sent_t item;
    logic [3:0] hop;
    logic [2:0] command;
    if (sent_frames.size() == 0) begin
      fail($sformatf("ring frame %h came back but none was sent", got));
      return;
    end
    item = sent_frames.pop_front();
    hop = item.frame[58:55];
    command = item.frame[54:52];
    ring_frames++;
    if ($isunknown(got)) fail($sformatf("ring frame with unknown bits: %h", got));
    if (hop != 0) begin
      if (got !== {item.frame[59], hop - 4'd1, item.frame[54:0]})
        fail($sformatf("frame for another slice changed: sent %h got %h", item.frame, got));
    end else begin
      if (got[58:55] !== 4'hf) fail($sformatf("executed frame left with hop %0d", got[58:55]));
      if (got[54:52] !== command || got[47:32] !== item.frame[47:32])
        fail($sformatf("command or address changed: sent %h got %h", item.frame, got));
      if (command != QUERY && got[31:0] !== item.frame[31:0])
        fail($sformatf("data changed in a non-status frame: sent %h got %h", item.frame, got));
      if (command == NOP && got[51:48] !== 4'h8)
        fail($sformatf("no-operation reply %h", got[51:48]));
      if (command >= 4 && got[51:48] !== 4'hf)
        fail($sformatf("command %0d reply %h, not 0xF", command, got[51:48]));
    end
    replies.push_back('{item.frame, got});
  endfunction

  task automatic pop_reply(output logic [59:0] got);
    int waited;
    waited = 0;
    while (replies.size() == 0 && waited < 400) begin
      @(negedge ring_clk);
      waited++;
    end
    if (replies.size() == 0) begin
      fail("ring frame did not come back");
      got = 60'd0;
    end else begin
      reply_t item;
      item = replies.pop_front();
      got = item.got;
    end
  endtask

  // Phase sweeps. ring_negedge_at makes a falling edge of ring_clk come exactly at time want, by
  // stretching one low phase of ring_clk by less than a period; the ring must be idle, and want must lie
  // at least three ring periods ahead. ring_phase_start returns at a falling edge of ring_clk such that a
  // frame queued there (with #0.1) starts at the next falling edge, and an event at offset after that
  // start has the given lead against core_clk.
  task automatic ring_negedge_at(realtime want);
    realtime next_fall, distance;
    longint periods;
    @(negedge ring_clk);
    next_fall = $realtime + ring_period;
    distance = want - next_fall;
    if (distance < ring_period - 0.0005) begin
      fail($sformatf("ring phase: a falling edge wanted at %.3f ns, too soon after %.3f ns", want, $realtime));
      return;
    end
    periods = longint'($floor((distance + 0.0005) / ring_period));
    ring_stretch = distance - real'(periods) * ring_period;
    ring_stretch_armed = ring_stretch > 0.0005;
    repeat (periods + 1) @(negedge ring_clk);
    if ($realtime - want > 0.002 || want - $realtime > 0.002)
      fail($sformatf("ring phase: falling edge at %.3f ns, wanted at %.3f ns", $realtime, want));
  endtask

  task automatic ring_phase_start(realtime offset, real lead);
    realtime start;
    start = time_with_lead($realtime + 5.0 * ring_period + offset, lead) - offset;
    ring_negedge_at(start - ring_period);
  endtask

  // one process runs every command, follows it with status frames until it is no longer
  // pending, and checks the outcome
  typedef struct {
    logic [2:0] command;
    logic [15:0] address;
    logic [31:0] data;
    int want_code;
    int want_state;
    bit check_value;
    logic [31:0] want_value;
    string name;
  } ring_request_t;

  ring_request_t ring_requests [$];
  int ring_issued;
  int ring_done;
  logic [3:0] ring_code;
  logic [3:0] ring_state;
  logic [31:0] ring_value;

  initial begin
    ring_request_t request;
    logic [59:0] got;
    int polls;
    ring_issued = 0;
    ring_done = 0;
    forever begin
      @(negedge ring_clk);
      if (ring_requests.size() == 0) continue;
      request = ring_requests[0];
      tx_frames.push_back(make_frame(0, request.command, request.address, request.data));
      tx_frames.push_back(make_frame(0, QUERY, 16'd0, 32'd0));
      pop_reply(got);
      ring_code = got[51:48];
      pop_reply(got);
      ring_state = got[51:48];
      ring_value = got[31:0];
      polls = 0;
      while (ring_state == 1 && polls < 32) begin
        tx_frames.push_back(make_frame(0, QUERY, 16'd0, 32'd0));
        pop_reply(got);
        ring_state = got[51:48];
        ring_value = got[31:0];
        polls++;
      end
      if (ring_state == 1) fail($sformatf("%s still pending", request.name));
      if ((request.want_code >= 0 && ring_code != 4'(request.want_code)) ||
          (request.want_state >= 0 && ring_state != 4'(request.want_state)))
        fail($sformatf("%s: reply %h state %0d, expected reply %0h state %0d", request.name,
                       ring_code, ring_state, request.want_code, request.want_state));
      else if (request.check_value && ring_value !== request.want_value)
        fail($sformatf("%s reads %h, expected %h", request.name, ring_value, request.want_value));
      if (ring_state == 2 && request.command == READ) readback = ring_value;
      if (ring_code == 4'h8 && ring_state == 3) expect_rejects++;
      void'(ring_requests.pop_front());
      ring_done++;
    end
  end

  function automatic ring_request_t make_request(logic [2:0] command, logic [15:0] address,
                                            logic [31:0] data, int want_code, int want_state,
                                            bit check_value, logic [31:0] want_value, string name);
    ring_request_t item;
    item.command = command;
    item.address = address;
    item.data = data;
    item.want_code = want_code;
    item.want_state = want_state;
    item.check_value = check_value;
    item.want_value = want_value;
    item.name = name;
    return item;
  endfunction

  task automatic ring_call(ring_request_t request);
    int ticket;
    ring_requests.push_back(request);
    ring_issued++;
    ticket = ring_issued;
    while (ring_done < ticket) @(negedge ring_clk);
  endtask

  task automatic ring_expect(logic [2:0] command, logic [15:0] address, logic [31:0] data,
                             int want_code, int want_state, output logic [31:0] value);
    ring_call(make_request(command, address, data, want_code, want_state, 0, 32'd0,
                $sformatf("ring command %0d at %h", command, address)));
    value = ring_value;
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    ring_call(make_request(WRITE, address, data, 8, 2, 0, 32'd0, $sformatf("write of %h", address)));
    if (address == CONTROL) begin
      stop_state = data[0];
      if (data[1]) begin
        expect_drops = 0;
        expect_flags = 0;
        expect_rejects = 0;
        records_since_clear = 0;
      end
    end
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] value);
    ring_call(make_request(READ, address, 32'd0, 8, 2, 0, 32'd0, $sformatf("read of %h", address)));
    value = ring_value;
  endtask

  task automatic reg_check(logic [15:0] address, logic [31:0] want, string name);
    ring_call(make_request(READ, address, 32'd0, 8, 2, 1, want, name));
  endtask

  // writes sent back to back; a busy reply is retried
  task automatic bulk_write(logic [15:0] addresses [$], logic [31:0] data [$]);
    logic [15:0] retry_address [$];
    logic [31:0] retry_data [$];
    logic [59:0] got;
    logic [31:0] value;
    foreach (addresses[i]) tx_frames.push_back(make_frame(0, WRITE, addresses[i], data[i]));
    foreach (addresses[i]) begin
      pop_reply(got);
      if (got[51:48] == 4'h9) begin
        retry_address.push_back(addresses[i]);
        retry_data.push_back(data[i]);
      end else if (got[51:48] != 4'h8) begin
        fail($sformatf("write of %h: reply %h", addresses[i], got[51:48]));
      end
    end
    foreach (retry_address[i]) ring_expect(WRITE, retry_address[i], retry_data[i], 8, 2, value);
  endtask

  // setup

  // the core reset's release, with its time for the sender's rule (first_event_after_reset)
  realtime core_release_time;
  initial core_release_time = 0.0;

  function automatic void release_core_reset();
    core_rst_n = 1;
    core_release_time = $realtime;
  endfunction

  // both resets fall together, as at power-on
  // the resets are first high for a few edges of each clock, so that the reset synchronizers' outputs
  // fall when they are asserted; a simulator without random start values sees no reset edge otherwise
  task automatic power_on();
    core_rst_n = 1;
    ring_rst_n = 1;
    repeat (3) @(posedge ring_clk);
    repeat (3) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 0;
    ring_rst_n = 0;
    stop_state = 1;
    repeat (4) @(posedge ring_clk);
    repeat (4) @(posedge core_clk);
    @(negedge ring_clk);
    #0.1 ring_rst_n = 1;
    @(negedge core_clk);
    #0.1 release_core_reset();
    monitor_on = 1;
    ring_monitor_on = 1;
    repeat (4) @(negedge ring_clk);
  endtask

  task automatic identify();
    logic [31:0] value;
    ring_call(make_request(QUERY, 16'd0, 32'd0, 0, 0, 0, 32'd0, "command state after power-on"));
    reg_read(ID, value);
    lanes = int'(value[7:0]);
    $display("FIGURE mac_lanes %0d", lanes);
    if (lanes != 4 && lanes != 8 && lanes != 16) begin
      fail($sformatf("ID gives %0d MAC lanes", lanes));
      lanes = 8;
    end
    period_p = 4096 / lanes + 64;
    latency_d = 4096 / lanes + lanes + 132;
    model = new(lanes);
  endtask

  // weight profiles: 0 full range, 1 extreme weights only
  task automatic load_srams(int profile);
    logic [15:0] addresses [$];
    logic [31:0] data [$];
    for (int s = 0; s < 4; s++)
      for (int a = 0; a < 256; a++) begin
        logic [31:0] word;
        word = stim.random32();
        if (profile == 1)
          for (int b = 0; b < 4; b++) word[8 * b +: 8] = word[8 * b] ? 8'h7f : 8'h80;
        model.weight_sram[s][a] = word;
        addresses.push_back(16'h1000 + 16'(s * 256 + a));
        data.push_back(word);
      end
    for (int w = 0; w < 32; w++)
      model.bias_sram[w] = {16'(stim.random_range(-12000, 12000)), 16'(stim.random_range(-12000, 12000))};
    for (int w = 32; w < 48; w++)
      for (int b = 0; b < 4; b++)
        model.bias_sram[w][8 * b +: 8] = (profile == 1 && b == 0) ? (stim.random32() % 2 ? 8'h7f : 8'h80)
                                                                  : 8'(stim.random_range(-24, 24));
    model.bias_sram[48] = {16'(stim.random_range(-3000, 3000)), 16'(stim.random_range(-3000, 3000))};
    for (int w = 0; w <= 48; w++) begin
      addresses.push_back(16'h1400 + 16'(w));
      data.push_back(model.bias_sram[w]);
    end
    bulk_write(addresses, data);
  endtask

  task automatic configure(logic [31:0] threshold, logic [31:0] window, logic [31:0] seed_order,
                           logic [31:0] network);
    reg_write(THRESHOLD, threshold);
    reg_write(WINDOW, window);
    reg_write(SEED_ORDER, seed_order);
    reg_write(NETWORK, network);
    config_threshold = threshold & 32'h000f_ffff;
    config_window = window & 32'h0000_0fff;
    config_seed_order = seed_order & 32'h0000_003f;
    config_network = network & 32'h0000_007f;
    model.threshold = config_threshold;
    model.window = config_window;
    model.seed_order = config_seed_order;
    model.network = config_network;
  endtask

  function automatic logic [31:0] random_threshold();
    return {12'd0, 4'(stim.random_range(1, 3)), 8'(stim.random_range(15, 40)), 8'(stim.random_range(15, 40))};
  endfunction

  function automatic logic [31:0] random_network(int low_shift, int high_shift);
    return {25'd0, 3'(stim.random_range(0, 7)), 4'(stim.random_range(low_shift, high_shift))};
  endfunction

  task automatic configure_random(int low_shift, int high_shift);
    configure(random_threshold(), {20'd0, 12'(stim.random32())}, 32'h34,
              random_network(low_shift, high_shift));
  endtask

  task automatic start_running(int profile, int low_shift, int high_shift);
    power_on();
    identify();
    load_srams(profile);
    configure_random(low_shift, high_shift);
    reg_write(CONTROL, 32'd0);
  endtask

  // stop, wait for the last record, and change the setup
  task automatic reconfigure(logic [31:0] threshold, logic [31:0] window, logic [31:0] seed_order,
                             logic [31:0] network);
    wait_records();
    reg_write(CONTROL, 32'd1);
    configure(threshold, window, seed_order, network);
    reg_write(CONTROL, 32'd0);
  endtask

  task automatic check_counters(string where);
    logic [31:0] value;
    reg_read(EVENT_COUNT, value);
    if (value !== 32'(records_since_clear))
      fail($sformatf("%s: EVENT_COUNT %0d, expected %0d", where, value, records_since_clear));
    reg_read(DROP_COUNT, value);
    if (value !== 32'(expect_drops))
      fail($sformatf("%s: DROP_COUNT %0d, expected %0d", where, value, expect_drops));
    reg_read(ERROR_FLAGS, value);
    if (value !== 32'(expect_flags))
      fail($sformatf("%s: ERROR_FLAGS %h, expected %h", where, value, expect_flags));
    reg_read(REJECT_COUNT, value);
    if (value !== 32'(expect_rejects))
      fail($sformatf("%s: REJECT_COUNT %0d, expected %0d", where, value, expect_rejects));
  endtask

  task automatic clear_counters();
    reg_write(CONTROL, {30'd0, 1'b1, stop_state});
  endtask

  // runs

  // empty, typical, overflowing and densest events
  task automatic run_events();
    event_beats_t beats;

    for (int n = 0; n < 2; n++) begin
      stim.clear_event(beats, stim.next_header());
      send_event(beats);
    end
    for (int n = 0; n < 6; n++) begin
      stim.make_typical(beats, stim.random_range(2, 10));
      send_event(beats, 0, stim.random_range(0, 300));
    end
    for (int n = 0; n < 2; n++) begin
      stim.make_overflowing(beats);
      send_event(beats);
      stim.make_typical(beats, 3);
      send_event(beats);
    end

    reconfigure({12'd0, 4'd1, 8'd1, 8'd1}, {20'd0, 12'(stim.random32())}, 32'h34, random_network(9, 11));
    for (int offset = 0; offset < 3; offset++) begin
      stim.make_dense(beats, offset, (offset + 1) % 3, 1);
      send_event(beats);
    end
    stim.clear_event(beats, stim.next_header());
    send_event(beats);
    stim.make_dense(beats, 0, 0, 200);
    send_event(beats);
    stim.make_typical(beats, 2);
    send_event(beats);

    // hidden activations clipped at 255 and the score clipped at its top and at its bottom: activation
    // shift 0, and every output weight +24, then -24
    for (int sign = 0; sign < 2; sign++) begin
      logic [15:0] addresses [$];
      logic [31:0] data [$];
      wait_records();
      reg_write(CONTROL, 32'd1);
      for (int w = 32; w < 48; w++) begin
        model.bias_sram[w] = sign ? 32'he8e8_e8e8 : 32'h1818_1818;
        addresses.push_back(16'h1400 + 16'(w));
        data.push_back(model.bias_sram[w]);
      end
      bulk_write(addresses, data);
      configure(config_threshold, config_window, config_seed_order, {25'd0, 3'(stim.random_range(0, 7)), 4'd0});
      reg_write(CONTROL, 32'd0);
      for (int n = 0; n < 2; n++) begin
        stim.make_typical(beats, stim.random_range(2, 10));
        send_event(beats);
      end
    end

    wait_records();
    check_counters("events");
  endtask

  // records at the minimum interval with distinct headers
  task automatic run_workload();
    event_beats_t beats;
    port_beat_t stream [$];
    int count, interval, worst;
    count = 12;

    for (int n = 0; n < count; n++) begin
      stim.make_typical(beats, stim.random_range(4, 12));
      append_event(stream, beats, 0);
      for (int idle = 0; idle < period_p - BEATS; idle++) stream.push_back('{0, 0, 0, 64'd0});
    end
    record_starts.delete();
    drive_sequence(stream, cycle + 4);
    wait_records();

    worst = 0;
    for (int n = 1; n < record_starts.size(); n++) begin
      interval = int'(record_starts[n] - record_starts[n - 1]);
      if (interval > worst) worst = interval;
      if (interval != period_p) fail($sformatf("record interval %0d cycles, P is %0d", interval, period_p));
    end
    if (record_starts.size() != count) fail($sformatf("%0d records for %0d events", record_starts.size(), count));
    $display("FIGURE event_interval_cycles %0d", worst);
    check_counters("workload");
  endtask

  // every row of the framing table, and the spacing rules at their limits
  task automatic run_framing();
    event_beats_t beats;
    port_beat_t stream [$];
    longint start;

    stim.make_typical(beats, 4);
    send_event(beats);

    // start at G - 1, then a gappy event from exactly G to exactly P
    stim.make_typical(beats, 4);
    stream = {};
    append_event(stream, beats, 0);
    drive_sequence(stream, last_accepted_end + G - 1);
    stim.make_typical(beats, 4);
    send_event(beats);
    start = last_accepted_end;
    stim.make_typical(beats, 5);
    stream = {};
    append_event(stream, beats, period_p - G - (BEATS - 1));
    drive_sequence(stream, start + G);
    if (last_accepted_end != start + period_p) fail("gappy event not placed from G to P");
    wait_records();
    check_counters("gap rule");
    clear_counters();

    // end marker at P - 1, then exactly at P
    start = last_accepted_end;
    stim.make_typical(beats, 4);
    stream = {};
    append_event(stream, beats, 0);
    drive_sequence(stream, start + period_p - 1 - (BEATS - 1));
    stim.make_typical(beats, 4);
    stream = {};
    append_event(stream, beats, 0);
    drive_sequence(stream, start + period_p - (BEATS - 1) + BEATS + 4);
    stim.make_typical(beats, 4);
    send_event(beats);
    start = last_accepted_end;
    stim.make_typical(beats, 4);
    stream = {};
    append_event(stream, beats, 0);
    drive_sequence(stream, start + G);
    stim.make_typical(beats, 4);
    stream = {};
    append_event(stream, beats, 0);
    drive_sequence(stream, start + period_p - (BEATS - 1));
    wait_records();
    check_counters("interval rule");
    clear_counters();

    // end marker before the 137th beat
    stim.make_typical(beats, 3);
    stream = {};
    append_event(stream, beats, 0);
    stream = stream[0:99];
    stream[99].last = 1;
    drive_sequence(stream, legal_start(0));
    stim.make_typical(beats, 3);
    send_event(beats);

    // 137th beat without end marker, then ignored beats with a start marker
    stim.make_typical(beats, 3);
    stream = {};
    append_event(stream, beats, 0);
    stream[BEATS - 1].last = 0;
    for (int n = 0; n < 6; n++) stream.push_back('{1, n == 2, n == 5, {stim.random32(), stim.random32()}});
    drive_sequence(stream, legal_start(0));
    stim.make_typical(beats, 3);
    send_event(beats);
    wait_records();
    check_counters("short and long events");
    clear_counters();

    // start marker inside an event
    stim.make_typical(beats, 3);
    stream = {};
    append_event(stream, beats, 0);
    stream = stream[0:49];
    stim.make_typical(beats, 3);
    append_event(stream, beats, 0);
    drive_sequence(stream, legal_start(0));
    stim.make_typical(beats, 3);
    send_event(beats);

    // beats outside an event, and an event of one beat
    stream = {};
    stream.push_back('{1, 0, 0, {stim.random32(), stim.random32()}});
    stream.push_back('{0, 0, 0, 64'd0});
    stream.push_back('{1, 0, 1, {stim.random32(), stim.random32()}});
    drive_sequence(stream, cycle + 2);
    wait_records();
    check_counters("stray beats");
    clear_counters();
    stream = {};
    stream.push_back('{1, 1, 1, {stim.random32(), stim.random32()}});
    drive_sequence(stream, cycle + 2);
    stim.make_typical(beats, 3);
    send_event(beats);
    wait_records();
    check_counters("one-beat event");
    clear_counters();

    // start marker while stopped
    reg_write(CONTROL, 32'd1);
    stim.make_typical(beats, 3);
    send_event(beats);
    wait_records();
    check_counters("stopped");
    reg_write(CONTROL, 32'd2);
    stim.make_typical(beats, 3);
    send_event(beats);
    wait_records();
    check_counters("restarted");

    parameter_readback();
    reject_near_halt();
    command_behind_handshake();
    wait_records();
    check_counters("ring corners");
  endtask

  // a chamber cluster of nine hits, its parameters read back from the SRAM half it took
  task automatic parameter_readback();
    event_beats_t beats;
    logic [31:0] header, want, low, high;
    logic [15:0] base;
    for (int bank = 0; bank < 2; bank++) begin
      base = 16'h2000 + 16'(bank * 128);
      wait_records();
      reg_write(CONTROL, 32'd1);
      reg_write(base, 32'd0);
      reg_write(base + 16'd1, 32'd0);
      reg_write(CONTROL, 32'd0);

      header = stim.next_header();
      header[0] = 1'(bank);
      stim.clear_event(beats, header);
      for (int p = 10; p <= 12; p++)
        for (int t = 1 + 8 * bank; t <= 3 + 8 * bank; t++) stim.put_hit(beats, p, t);
      send_event(beats);
      wait_records();
      if (model.clusters.size() != 1) fail("parameter case: the model finds more than one cluster");
      want = model.parameter_word(0);

      reg_write(CONTROL, 32'd1);
      reg_read(base, low);
      reg_read(base + 16'd1, high);
      if (!((low === want && high === 32'd0) || (high === want && low === 32'd0)))
        fail($sformatf("parameter word 0 of bank %0d holds %h %h, expected %h in one half", bank,
                       high, low, want));
      reg_write(CONTROL, 32'd0);
    end
  endtask

  // config writes that reach the core around the last record beat, with stop set
  task automatic reject_near_halt();
    event_beats_t beats;
    logic [59:0] got;
    logic [3:0] code, state;
    longint last_beat;
    realtime request_time, start_time;
    int rejected, done;
    rejected = 0;
    done = 0;
    expect_phases("writes near the halt: request edges");
    for (int offset = -12; offset <= 12; offset++) begin
      reg_write(CONTROL, 32'd0);
      stim.make_typical(beats, 3);
      send_event(beats);
      last_beat = last_accepted_end + latency_d + 8;
      reg_write(CONTROL, 32'd1);

      // The write's request rises in the core_clk cycle before cycle last_beat + offset, with a lead against
      // core_clk that the cases sweep over the period. The frame starts 61.5 ring periods before the request.
      request_time = cycle_edge(last_beat + offset - 1) - phase_target(offset + 12, 25, 7);
      start_time = request_time - 61.5 * ring_period;
      while ($realtime < start_time - 8.0 * ring_period) @(negedge core_clk);
      wait (tx_frames.size() == 0 && tx_bits == 0);
      ring_negedge_at(start_time - ring_period);
      note_phase("writes near the halt: request edges", request_time);
      #0.1;
      tx_frames.push_back(make_frame(0, WRITE, THRESHOLD, config_threshold));
      tx_frames.push_back(make_frame(0, QUERY, 16'd0, 32'd0));
      pop_reply(got);
      code = got[51:48];
      pop_reply(got);
      state = got[51:48];
      while (state == 4'd1) begin
        tx_frames.push_back(make_frame(0, QUERY, 16'd0, 32'd0));
        pop_reply(got);
        state = got[51:48];
      end
      if (code != 4'h8) fail($sformatf("write near the halt: reply %h", code));
      else if (state == 4'd3) begin
        rejected++;
        expect_rejects++;
      end else if (state == 4'd2) begin
        done++;
      end else begin
        fail($sformatf("write near the halt: state %0d", state));
      end
      wait_records();
    end
    if (rejected == 0 || done == 0)
      fail($sformatf("writes near the halt: %0d rejected, %0d done; the sweep missed the halt", rejected, done));
    reg_write(CONTROL, 32'd0);
  endtask

  // A second command found while the first handshake returns to zero. The ring clock is made fast for
  // this, at core_clk / 10.27 rounded to 2 ps, because at a slower rate the next frame comes after the
  // handshake: the two frames' starts lie at least 60 ring periods apart. With the ring clock in step with
  // core_clk, the handshake ends at the same gap at every core_clk period. The second command is found
  // 60 + gap ring periods after the first; the gaps run in steps of 2 up to the specification's bound on
  // a pending command (4 ring_clk cycles plus 12 core_clk cycles after its frame has passed), so that
  // the window holds both refused and taken commands at any period. The phase of the second command's
  // found edge against core_clk is swept over the period from case to case.
  int handshake_refused;
  int handshake_taken;

  task automatic command_behind_handshake();
    logic [59:0] got;
    logic [3:0] first_code, second_code, state;
    logic [31:0] value;
    real saved_period;
    int busy, taken, last_gap;
    busy = 0;
    taken = 0;
    expect_phases("handshake sweep: second command found");
    wait (tx_frames.size() == 0 && tx_bits == 0 && ring_requests.size() == 0);
    repeat (2) @(negedge ring_clk);
    saved_period = ring_period;
    ring_period = 0.002 * $floor(core_period / 10.27 / 0.002 + 0.5);
    last_gap = int'($ceil((12.0 * core_period + 4.0 * ring_period) / ring_period));
    repeat (8) @(negedge ring_clk);

    for (int gap = 0; gap <= last_gap; gap += 2) begin
      // the second command is found 119.5 + gap ring periods after the first frame starts
      ring_phase_start((119.5 + real'(gap)) * ring_period, phase_target(gap / 2, last_gap / 2 + 1, 7));
      #0.01;
      tx_frames.push_back(make_frame(0, READ, ID, 32'd0));
      repeat (60 + gap) @(negedge ring_clk);
      #0.01;
      note_phase("handshake sweep: second command found", $realtime - 0.01 + 60.5 * ring_period);
      tx_frames.push_back(make_frame(0, READ, THRESHOLD, 32'd0));
      tx_frames.push_back(make_frame(0, QUERY, 16'd0, 32'd0));
      pop_reply(got);
      first_code = got[51:48];
      pop_reply(got);
      second_code = got[51:48];
      pop_reply(got);
      state = got[51:48];
      value = got[31:0];
      while (state == 4'd1) begin
        tx_frames.push_back(make_frame(0, QUERY, 16'd0, 32'd0));
        pop_reply(got);
        state = got[51:48];
        value = got[31:0];
      end
      if (first_code != 4'h8) fail($sformatf("first read, gap %0d: reply %h", gap, first_code));
      if (second_code == 4'h8) begin
        taken++;
        if (state != 4'd2 || value !== config_threshold)
          fail($sformatf("second read taken after a gap of %0d bits: state %0d data %h, THRESHOLD is %h",
                         gap, state, value, config_threshold));
      end else if (second_code == 4'h9) begin
        busy++;
        if (state != 4'd2 || value !== 32'(lanes))
          fail($sformatf("second read refused after a gap of %0d bits: state %0d data %h, ID is %h",
                         gap, state, value, 32'(lanes)));
      end else begin
        fail($sformatf("second read after a gap of %0d bits: reply %h", gap, second_code));
      end
    end
    handshake_refused = busy;
    handshake_taken = taken;
    $display("commands behind a handshake: %0d refused, %0d taken, core_clk %.3f ns, ring_clk %.3f ns, second command 60 to %0d ring cycles after the first",
             busy, taken, core_period, ring_period, 60 + last_gap);
    if (busy == 0 || taken == 0)
      fail($sformatf("commands behind a handshake: %0d refused, %0d taken; the sweep missed the handshake", busy, taken));
    readback = value;

    repeat (2) @(negedge ring_clk);
    ring_period = saved_period;
    repeat (4) @(negedge ring_clk);
  endtask

  // core reset with a command pending or acknowledged, swept over the pending window
  int failed_writes;
  int failed_reads;
  int done_reads;

  // The first event after a core reset, sent by the sender's rule of the interface document (section
  // Resets): its first beat is sampled at edge 2 after a release with a lead of 2.0 ns or more, and at
  // edge 3 after a release closer to edge 0.
  int first_at_edge2;
  int first_at_edge3;

  task automatic first_event_after_reset();
    event_beats_t beats;
    port_beat_t stream [$];
    longint edge_cycle;
    int first_edge;
    first_edge = (lead_of(core_release_time) >= RELEASE_WINDOW_NS) ? 2 : 3;
    if (first_edge == 2) first_at_edge2++;
    else first_at_edge3++;
    wait_driver();
    repeat (first_edge) @(posedge core_clk);
    #0.01;
    edge_cycle = cycle;
    stim.make_typical(beats, 5);
    append_event(stream, beats, 0);
    drive_sequence(stream, 0);
    if (job_first_cycle != edge_cycle)
      fail($sformatf("first beat after the core reset not driven at edge %0d", first_edge));
    if (!have_accepted)
      fail($sformatf("first event after the core reset not accepted (release %.3f ns before edge 0, first beat at edge %0d)",
                     lead_of(core_release_time), first_edge));
  endtask

  // n of count: the case's place in the sweeps of the request's and the release's phase against core_clk
  task automatic core_reset_case(bit is_read, real offset, int n, int count);
    event_beats_t beats;
    port_beat_t stream [$];
    logic [59:0] got;
    logic [3:0] code, state;
    logic [31:0] value, previous_readback;
    realtime found_time, release_time;
    int first_count;

    wait_records();
    previous_readback = readback;
    stim.make_typical(beats, 4);
    stream = {};
    append_event(stream, beats, 0);
    launch_sequence(stream, legal_start(0));
    repeat (30) @(negedge core_clk);

    // command, status, then two reads around the end of the reset; the request rises 61.5 ring periods
    // after the frame starts
    wait (tx_frames.size() == 0 && tx_bits == 0);
    ring_phase_start(61.5 * ring_period, phase_target(n, count, 11));
    #0.1;
    if (is_read) tx_frames.push_back(make_frame(0, READ, THRESHOLD, 32'd0));
    else tx_frames.push_back(make_frame(0, WRITE, THRESHOLD, config_threshold ^ 32'h0000_0101));
    tx_frames.push_back(make_frame(0, QUERY, 16'd0, 32'd0));
    tx_frames.push_back(make_frame(0, READ, THRESHOLD, 32'd0));
    tx_frames.push_back(make_frame(0, READ, THRESHOLD, 32'd0));
    tx_frames.push_back(make_frame(0, QUERY, 16'd0, 32'd0));
    @(negedge ring_clk);
    found_time = $realtime + ring_period / 2.0 + 59.0 * ring_period;
    note_phase("core reset: request edges", found_time + 2.0 * ring_period);
    // the release comes up to one core_clk period before 0.2 ring periods ahead of the third frame, with
    // its lead against core_clk swept over the period
    release_time = found_time + 120.0 * ring_period - 0.2 * ring_period;
    release_time = time_with_lead(release_time - core_period, phase_target(n, count, 5));
    note_phase("core reset: releases", release_time);

    #(found_time + offset - $realtime);
    core_rst_n = 0;
    reset_prediction();
    expect_rejects = 0;
    #(release_time - $realtime);
    release_core_reset();

    first_event_after_reset();

    pop_reply(got);
    code = got[51:48];
    pop_reply(got);
    state = got[51:48];
    value = got[31:0];
    if (code == 4'h8) begin
      if (is_read && state == 4'd2) begin
        done_reads++;
        if (value !== config_threshold) fail($sformatf("read done before the reset returned %h", value));
      end else if (state == 4'd4) begin
        if (is_read) failed_reads++;
        else failed_writes++;
        if (value !== previous_readback) fail($sformatf("failed command changed the read-back register to %h", value));
      end else if (!(state == 4'd3 && !is_read)) begin
        fail($sformatf("command pending at the core reset ended in state %0d", state));
      end
    end else if (code != 4'hA) begin
      fail($sformatf("command before the core reset: reply %h", code));
    end

    pop_reply(got);
    if (got[51:48] != 4'h8 && got[51:48] != 4'hA)
      fail($sformatf("command in the first ring cycle after the core reset: reply %h", got[51:48]));
    pop_reply(got);
    if (got[51:48] != 4'h8) fail($sformatf("read after the core reset: reply %h", got[51:48]));
    pop_reply(got);
    state = got[51:48];
    value = got[31:0];
    while (state == 4'd1) begin
      tx_frames.push_back(make_frame(0, QUERY, 16'd0, 32'd0));
      pop_reply(got);
      state = got[51:48];
      value = got[31:0];
    end
    if (state != 4'd2 || value !== config_threshold)
      fail($sformatf("read after the core reset: state %0d data %h, THRESHOLD is %h",
                     state, value, config_threshold));
    readback = value;

    wait_records();
    reg_check(CONTROL, 32'd0, "CONTROL after core reset");
    reg_check(WINDOW, config_window, "WINDOW after core reset");
    check_counters($sformatf("core reset at %.1f ns", offset));
  endtask

  // a write pending in the ring when a short core reset comes, around the rise of the request
  // A done write must have taken effect and a failed or refused one must not.
  int short_resets;
  int short_faults;

  // n of count: even cases sweep the release's phase against core_clk, odd ones the request's
  task automatic short_reset_case(bit control, real width, real offset, int n, int count);
    logic [59:0] got;
    logic [3:0] code, state;
    logic [31:0] old_value, new_value, value;
    logic [15:0] address;
    realtime request_time;
    string name, verdict;
    bit consistent;

    address = control ? CONTROL : THRESHOLD;
    name = control ? "CONTROL" : "THRESHOLD";
    old_value = control ? 32'd1 : config_threshold;
    new_value = control ? 32'd0 : config_threshold ^ 32'h0000_0101;

    // the request rises two ring edges after the frame is found, 61.5 ring periods after the frame starts
    wait (tx_frames.size() == 0 && tx_bits == 0 && ring_requests.size() == 0);
    if (n % 2 == 0) ring_phase_start(61.5 * ring_period + offset + width, phase_target(n / 2, (count + 1) / 2, 7));
    else ring_phase_start(61.5 * ring_period, phase_target(n / 2, count / 2, 7));
    #0.1;
    tx_frames.push_back(make_frame(0, WRITE, address, new_value));
    tx_frames.push_back(make_frame(0, QUERY, 16'd0, 32'd0));
    @(negedge ring_clk);
    request_time = $realtime + ring_period / 2.0 + 61.0 * ring_period;
    note_phase("short resets: request edges", request_time);
    note_phase("short resets: releases", request_time + offset + width);

    #(request_time + offset - $realtime);
    core_rst_n = 0;
    reset_prediction();
    expect_rejects = 0;
    #(width);
    release_core_reset();

    pop_reply(got);
    code = got[51:48];
    pop_reply(got);
    state = got[51:48];
    while (state == 4'd1) begin
      tx_frames.push_back(make_frame(0, QUERY, 16'd0, 32'd0));
      pop_reply(got);
      state = got[51:48];
    end
    reg_read(address, value);

    if (code == 4'h8 && state == 4'd2) begin
      consistent = value === new_value;
      verdict = "done";
    end else if (code == 4'h8 && state == 4'd4) begin
      consistent = value === old_value;
      verdict = "failed";
    end else if (code == 4'hA) begin
      consistent = value === old_value;
      verdict = "refused";
    end else begin
      consistent = 0;
      verdict = $sformatf("reply %h state %0d", code, state);
    end
    short_resets++;
    $display("short core reset %.1f ns at %.1f ns, ring_clk %.2f ns, write of %s: %s, %s %s",
             width, offset, ring_period, name, verdict, name,
             (value === new_value) ? "written" : (value === old_value) ? "kept" : $sformatf("%h", value));
    if (!consistent) begin
      short_faults++;
      fail($sformatf("short core reset %.1f ns at %.1f ns: write of %s %s but %s reads %h (was %h, written %h)",
                     width, offset, name, verdict, name, value, old_value, new_value));
    end

    if (value !== old_value) begin
      if (control) reg_write(CONTROL, 32'd1);
      else reg_write(THRESHOLD, config_threshold);
    end
  endtask

  // pulses from one core_clk period up, at the bench's ring clock and at the design's 50 ns
  task automatic short_core_resets();
    real offsets [4] = '{-1.1, -0.6, -0.1, 0.3};
    real widths [3];
    real saved_period, speed_period;
    int count, n;

    short_resets = 0;
    short_faults = 0;
    wait_records();
    reg_write(CONTROL, 32'd1);
    saved_period = ring_period;
    count = 0;
    for (int speed = 0; speed < 2; speed++) begin
      speed_period = (speed == 1) ? 50.0 : ring_period;
      widths = '{8.0, 0.6 * speed_period, 2.0 * speed_period};
      foreach (widths[w])
        if (widths[w] >= core_period) count += 2 * $size(offsets);
    end
    n = 0;
    for (int speed = 0; speed < 2; speed++) begin
      if (speed == 1) begin
        wait (tx_frames.size() == 0 && tx_bits == 0 && ring_requests.size() == 0);
        repeat (2) @(negedge ring_clk);
        ring_period = 50.0;
        repeat (4) @(negedge ring_clk);
      end
      widths = '{8.0, 0.6 * ring_period, 2.0 * ring_period};
      foreach (widths[w]) begin
        if (widths[w] < core_period) continue;
        foreach (offsets[o])
          for (int control = 0; control < 2; control++) begin
            short_reset_case(1'(control), widths[w], offsets[o] * ring_period, n, count);
            n++;
          end
      end
    end
    repeat (2) @(negedge ring_clk);
    ring_period = saved_period;
    repeat (4) @(negedge ring_clk);

    $display("short core resets: %0d cases, %0d with an outcome that disagrees with the register", short_resets,
             short_faults);
    reg_write(CONTROL, 32'd0);
    check_counters("short core resets");
  endtask

  task automatic run_core_reset();
    event_beats_t beats;
    failed_writes = 0;
    failed_reads = 0;
    done_reads = 0;
    first_at_edge2 = 0;
    first_at_edge3 = 0;
    expect_phases("core reset: releases");
    expect_phases("core reset: request edges");
    expect_phases("short resets: releases");
    expect_phases("short resets: request edges");

    for (int n = 0; n < 2; n++) begin
      stim.make_typical(beats, 5);
      send_event(beats);
    end
    for (int step = 0; step < 14; step++) begin
      core_reset_case(0, (0.3 + 1.1 * step) * ring_period, 2 * step, 28);
      core_reset_case(1, (0.3 + 1.1 * step) * ring_period + 0.37 * core_period, 2 * step + 1, 28);
    end
    $display("core resets: %0d writes failed, %0d reads failed, %0d reads done first",
             failed_writes, failed_reads, done_reads);
    if (failed_writes == 0) fail("no core reset hit a pending write");
    if (failed_reads == 0) fail("no core reset hit a pending read");
    if (done_reads == 0) fail("no read completed before a core reset");
    short_core_resets();

    // a core reset in the middle of a record
    stim.make_typical(beats, 5);
    send_event(beats);
    while (!in_record) @(negedge core_clk);
    repeat (3) @(negedge core_clk);
    #1.3;
    core_rst_n = 0;
    reset_prediction();
    expect_rejects = 0;
    repeat (4) @(negedge ring_clk);
    #2.1;
    @(negedge core_clk);
    release_core_reset();
    first_event_after_reset();
    wait_records();
    check_counters("core reset during a record");
    $display("first events after a core reset: %0d sent at edge 2, %0d at edge 3 (release less than %.1f ns before edge 0)",
             first_at_edge2, first_at_edge3, RELEASE_WINDOW_NS);
    if (first_at_edge3 == 0) fail("no core reset was released inside the 2.0 ns window");
  endtask

  // ring reset with frames in the window and events running: a read taken just before the reset, a stop
  // write cut short by it; the cases sweep the phase of the read's request edge against core_clk, and with
  // it that of the release, which follows the request by 3.5 ring periods and 0.1 ns
  bit keep_events;
  int feeder_runs;

  task automatic event_feeder();
    event_beats_t beats;
    port_beat_t stream [$];
    while (keep_events) begin
      stim.make_typical(beats, 5);
      stream = {};
      append_event(stream, beats, 0);
      for (int idle = 0; idle < period_p - BEATS + 20; idle++) stream.push_back('{0, 0, 0, 64'd0});
      drive_sequence(stream, cycle + 4);
    end
    feeder_runs--;
  endtask

  task automatic ring_reset_case(int n, int count);
    logic [59:0] got;
    realtime found_time;

    wait (tx_frames.size() == 0 && tx_bits == 0 && ring_requests.size() == 0);
    ring_phase_start(61.5 * ring_period, phase_target(n, count, 7));
    #0.1;
    tx_frames.push_back(make_frame(0, READ, ID, 32'd0));
    tx_frames.push_back(make_frame(0, WRITE, CONTROL, 32'd1));
    @(negedge ring_clk);
    found_time = $realtime + ring_period / 2.0 + 59.0 * ring_period;
    note_phase("ring reset: request edges", found_time + 2.0 * ring_period);
    #(found_time + 2.6 * ring_period - $realtime);
    ring_rst_n = 0;
    tx_frames.delete();
    tx_bits = 0;
    sent_frames.delete();
    replies.delete();
    repeat (3) @(negedge ring_clk);
    if (ring_out !== 1'b0) fail("ring_out not 0 during the ring reset");
    #0.1 ring_rst_n = 1;
    note_phase("ring reset: releases", $realtime);

    // first frame bit sampled at edge 2
    @(negedge ring_clk);
    #0.1;
    tx_frames.push_back(make_frame(0, QUERY, 16'd0, 32'd0));
    pop_reply(got);
    if (got[51:48] !== 4'd0) fail($sformatf("command state %0d after the ring reset, expected 0", got[51:48]));
    reg_check(ID, 32'(lanes), "ID after ring reset");
    reg_check(CONTROL, 32'd0, "CONTROL after ring reset");
    reg_check(THRESHOLD, config_threshold, "THRESHOLD after ring reset");
    reg_check(STATUS, 32'd1, "STATUS while running");
  endtask

  task automatic run_ring_reset();
    int count;
    expect_phases("ring reset: releases");
    expect_phases("ring reset: request edges");
    // enough cases for steps of 0.4 ns or less over the period
    count = int'($ceil(core_period / 0.4));

    keep_events = 1;
    feeder_runs = 1;
    fork
      event_feeder();
    join_none
    repeat (700) @(negedge core_clk);
    for (int n = 0; n < count; n++) ring_reset_case(n, count);
    keep_events = 0;
    while (feeder_runs > 0) @(negedge core_clk);
    wait_records();
    expect_rejects = 0;
    check_counters("ring reset");
  endtask

  // test mode while stopped: the core is out of reset, the SRAMs ignore writes
  task automatic test_mode_case();
    logic [31:0] value;

    @(negedge core_clk);
    test_mode = 1;
    repeat (4) @(negedge ring_clk);
    reg_check(ID, 32'(lanes), "ID in test mode");
    reg_check(THRESHOLD, config_threshold, "THRESHOLD in test mode");

    // a write that the disabled SRAM ignores may end done or rejected, so only the reply is checked
    ring_expect(WRITE, 16'h1400 + 16'd48, ~model.bias_sram[48], 8, -1, value);
    ring_expect(WRITE, 16'h1000 + 16'(2 * 256 + 77), ~model.weight_sram[2][77], 8, -1, value);

    @(negedge core_clk);
    test_mode = 0;
    repeat (4) @(negedge ring_clk);
    reg_check(16'h1400 + 16'd48, model.bias_sram[48], "bias SRAM after a write in test mode");
    reg_check(16'h1000 + 16'(2 * 256 + 77), model.weight_sram[2][77],
              "weight SRAM after a write in test mode");
  endtask

  // every SRAM and register through the ring, rejects, stop and restart
  task automatic run_ring();
    event_beats_t beats;
    port_beat_t stream [$];
    logic [15:0] addresses [$];
    logic [31:0] data [$];
    logic [31:0] value;
    logic [31:0] param_image [2][128];
    logic [15:0] read_only [6] = '{STATUS, EVENT_COUNT, DROP_COUNT, ERROR_FLAGS, REJECT_COUNT, ID};
    logic [59:0] got;
    realtime found_time;
    int words [$];

    power_on();
    identify();
    reg_check(CONTROL, 32'd1, "CONTROL after power-on");
    reg_check(STATUS, 32'd2, "STATUS after power-on");
    reg_check(THRESHOLD, 32'd0, "THRESHOLD after power-on");
    reg_check(WINDOW, 32'd0, "WINDOW after power-on");
    reg_check(SEED_ORDER, 32'h34, "SEED_ORDER after power-on");
    reg_check(NETWORK, 32'd0, "NETWORK after power-on");
    check_counters("power-on");

    // frame handling
    ring_expect(NOP, 16'd0, 32'h1234_5678, 8, 2, value);
    for (int c = 4; c < 8; c++) ring_expect(3'(c), 16'd0, 32'hdead_beef, 15, 2, value);
    tx_frames.push_back(make_frame(4'd3, WRITE, CONTROL, 32'd0));
    tx_frames.push_back(make_frame(4'd1, READ, ID, 32'd0));
    pop_reply(got);
    pop_reply(got);
    reg_check(CONTROL, 32'd1, "CONTROL after frames for other slices");

    // stored register bits
    reg_write(THRESHOLD, 32'hffff_ffff);
    reg_write(WINDOW, 32'hffff_ffff);
    reg_write(SEED_ORDER, 32'hffff_ffff);
    reg_write(NETWORK, 32'hffff_ffff);
    reg_write(CONTROL, 32'hffff_fffd);
    reg_check(THRESHOLD, 32'h000f_ffff, "THRESHOLD");
    reg_check(WINDOW, 32'h0000_0fff, "WINDOW");
    reg_check(SEED_ORDER, 32'h0000_003f, "SEED_ORDER");
    reg_check(NETWORK, 32'h0000_007f, "NETWORK");
    reg_check(CONTROL, 32'h0000_0001, "CONTROL");
    reg_write(CONTROL, 32'h0000_0003);
    reg_check(CONTROL, 32'h0000_0001, "CONTROL after clear");

    // writes of read-only registers and unmapped addresses
    foreach (read_only[i]) ring_expect(WRITE, read_only[i], 32'hffff_ffff, 8, 3, value);
    ring_expect(WRITE, 16'h1500, 32'd5, 8, 3, value);
    ring_expect(READ, 16'h2100, 32'd0, 8, 3, value);
    ring_expect(READ, 16'h8000, 32'd0, 8, 3, value);
    reg_check(ID, 32'(lanes), "ID after a write");
    check_counters("rejects while stopped");

    // parameter SRAMs by halves, with the low halves written twice
    words = {0, 63};
    for (int n = 0; n < 10; n++) words.push_back(stim.random_range(1, 62));
    for (int bank = 0; bank < 2; bank++)
      foreach (words[n])
        for (int half = 0; half < 2; half++) begin
          param_image[bank][2 * words[n] + half] = stim.random32();
          addresses.push_back(16'h2000 + 16'(bank * 128 + 2 * words[n] + half));
          data.push_back(param_image[bank][2 * words[n] + half]);
        end
    bulk_write(addresses, data);
    addresses = {};
    data = {};
    for (int bank = 0; bank < 2; bank++)
      foreach (words[n]) begin
        param_image[bank][2 * words[n]] = stim.random32();
        addresses.push_back(16'h2000 + 16'(bank * 128 + 2 * words[n]));
        data.push_back(param_image[bank][2 * words[n]]);
      end
    bulk_write(addresses, data);
    for (int bank = 0; bank < 2; bank++)
      foreach (words[n])
        for (int half = 0; half < 2; half++)
          reg_check(16'h2000 + 16'(bank * 128 + 2 * words[n] + half),
                    param_image[bank][2 * words[n] + half], "parameter SRAM half");

    // weight and bias SRAMs, read back at random words and both ends
    load_srams(0);
    words = {0, 255};
    for (int n = 0; n < 2; n++) words.push_back(stim.random_range(1, 254));
    for (int s = 0; s < 4; s++)
      foreach (words[n]) reg_check(16'h1000 + 16'(s * 256 + words[n]), model.weight_sram[s][words[n]], "weight SRAM");
    words = {0, 31, 32, 47, 48};
    foreach (words[n]) reg_check(16'h1400 + 16'(words[n]), model.bias_sram[words[n]], "bias SRAM");

    configure_random(9, 11);
    test_mode_case();
    reg_write(CONTROL, 32'd0);

    // rejects while running
    for (int n = 0; n < 8; n++) begin
      stim.make_typical(beats, 5);
      append_event(stream, beats, 0);
      for (int idle = 0; idle < period_p - BEATS; idle++) stream.push_back('{0, 0, 0, 64'd0});
    end
    launch_sequence(stream, cycle + 4);
    repeat (40) @(negedge core_clk);
    reg_check(STATUS, 32'd1, "STATUS while running");
    ring_expect(WRITE, THRESHOLD, 32'h0, 8, 3, value);
    ring_expect(WRITE, 16'h1000, ~model.weight_sram[0][0], 8, 3, value);
    ring_expect(READ, 16'h1400, 32'd0, 8, 3, value);
    ring_expect(WRITE, 16'h2001, 32'd0, 8, 3, value);
    reg_check(THRESHOLD, config_threshold, "THRESHOLD after a rejected write");
    wait_records();
    check_counters("rejects while running");

    // a stop written while an event arrives, which still gets its record
    stim.make_typical(beats, 5);
    stream = {};
    append_event(stream, beats, period_p - G - (BEATS - 1));
    wait (tx_frames.size() == 0 && tx_bits == 0);
    @(negedge ring_clk);
    #0.1;
    tx_frames.push_back(make_frame(0, WRITE, CONTROL, 32'd1));
    tx_frames.push_back(make_frame(0, QUERY, 16'd0, 32'd0));
    found_time = $realtime + ring_period / 2.0 + 59.0 * ring_period;
    launch_sequence(stream, cycle + longint'((found_time - $realtime) / core_period) - 150);
    pop_reply(got);
    if (got[51:48] !== 4'h8) fail($sformatf("stop write while running: reply %h", got[51:48]));
    pop_reply(got);
    if (got[51:48] !== 4'd2) fail($sformatf("stop write while running: state %0d", got[51:48]));
    stop_state = 1;
    wait_driver();
    stim.make_typical(beats, 5);
    send_event(beats);
    wait_records();
    reg_check(STATUS, 32'd2, "STATUS when halted");
    reg_check(16'h1000, model.weight_sram[0][0], "weight SRAM after a rejected write");
    check_counters("stopped");

    // new setup, restart
    configure_random(9, 11);
    reg_write(CONTROL, 32'd2);
    for (int n = 0; n < 3; n++) begin
      stim.make_typical(beats, 6);
      send_event(beats);
    end
    wait_records();
    check_counters("restarted");
  endtask

  // seeds, merges and relative angles
  task automatic send_r7();
    event_beats_t beats;
    stim.clear_event(beats, stim.next_header());
    stim.put_tower(beats, 0, 5, 2, 25);
    stim.put_tower(beats, 0, 5, 6, 200);
    stim.put_tower(beats, 1, 5, 4, 150);
    send_event(beats);
  endtask

  task automatic send_r8();
    event_beats_t beats;
    stim.clear_event(beats, stim.next_header());
    stim.put_tower(beats, 0, 7, 4, 100);
    stim.put_tower(beats, 0, 7, 5, 30);
    stim.put_tower(beats, 0, 7, 6, 90);
    stim.put_tower(beats, 0, 31, 9, 90);
    stim.put_tower(beats, 0, 0, 9, 30);
    stim.put_tower(beats, 0, 1, 9, 100);
    stim.put_tower(beats, 0, 20, 0, 100);
    stim.put_tower(beats, 0, 20, 1, 30);
    stim.put_tower(beats, 0, 20, 2, 90);
    stim.put_tower(beats, 1, 24, 15, 100);
    stim.put_tower(beats, 1, 24, 14, 30);
    stim.put_tower(beats, 1, 24, 13, 90);
    stim.put_tower(beats, 1, 30, 7, 90);
    stim.put_tower(beats, 1, 31, 7, 30);
    stim.put_tower(beats, 1, 0, 7, 100);
    send_event(beats);
  endtask

  // the last seed of the first layer claims the best cluster of the next one
  task automatic send_r3(int first, int second);
    event_beats_t beats;
    stim.clear_event(beats, stim.next_header());
    stim.put_tower(beats, first, 10, 3, 220);
    stim.put_tower(beats, first, 20, 8, 120);
    stim.put_tower(beats, first, 26, 12, 60);
    stim.put_tower(beats, second, 26, 13, 250);
    stim.put_tower(beats, second, 4, 5, 90);
    stim.put_tower(beats, second, 14, 10, 40);
    stim.add_tracks(beats, 3);
    send_event(beats);
  endtask

  task automatic send_r9();
    event_beats_t beats;
    stim.clear_event(beats, stim.next_header());
    stim.put_tower(beats, 0, 1, 9, 250);
    stim.put_tower(beats, 0, 30, 2, 200);
    stim.put_tower(beats, 0, 27, 0, 180);
    stim.put_tower(beats, 0, 17, 15, 150);
    stim.put_tower(beats, 1, 30, 2, 240);
    stim.put_tower(beats, 1, 1, 9, 255);
    stim.put_tower(beats, 1, 12, 3, 255);
    for (int t = 0; t < 16; t++) stim.put_hit(beats, 30, t);
    stim.put_hit(beats, 1, 8);
    stim.put_hit(beats, 2, 9);
    send_event(beats);
  endtask

  // EM towers every third row and column from row 3, ranked ahead of every hadronic cluster
  function automatic void put_em_grid(ref event_beats_t beats, input int count, input int value);
    int placed;
    placed = 0;
    for (int p = 3; p < 27; p += 3)
      for (int t = 0; t < 16; t += 3)
        if (placed < count) begin
          stim.put_tower(beats, 0, p, t, value);
          placed++;
        end
  endfunction

  // the hadronic winner of an EM seed between ranks 11 and 12, totals 80 and 64
  task automatic send_group_edge();
    event_beats_t beats;
    stim.clear_event(beats, stim.next_header());
    stim.put_tower(beats, 0, 10, 8, 200);
    for (int n = 0; n < 10; n++) stim.put_tower(beats, 0, 16 + 3 * (n / 2), 2 + 10 * (n % 2), 50 + n);
    stim.put_tower(beats, 1, 9, 6, 80);
    stim.put_tower(beats, 1, 10, 10, 64);
    send_event(beats);
  endtask

  // a hadronic candidate at rank 23, inside the hadronic window but not the chamber one
  task automatic send_rank_23();
    event_beats_t beats;
    stim.clear_event(beats, stim.next_header());
    put_em_grid(beats, 23, 100);
    stim.put_tower(beats, 0, 12, 6, 200);
    stim.put_tower(beats, 1, 13, 7, 120);
    send_event(beats);
  endtask

  // a chamber cluster at rank 31, found in a step after 31 or 29 clusters and with 0 or 2
  // calorimeter clusters of its own step
  task automatic send_last_rank(int calorimeter);
    event_beats_t beats;
    stim.clear_event(beats, stim.next_header());
    put_em_grid(beats, 31 - calorimeter, 100);
    if (calorimeter == 2) begin
      stim.put_tower(beats, 0, 27, 9, 90);
      stim.put_tower(beats, 0, 27, 12, 90);
    end
    stim.put_hit(beats, 31, 10);
    send_event(beats);
  endtask

  // ten EM and ten hadronic seeds, more than half of the 32 step slots
  task automatic send_many_seeds();
    event_beats_t beats;
    stim.clear_event(beats, stim.next_header());
    for (int n = 0; n < 10; n++) begin
      stim.put_tower(beats, 0, 3 + 3 * (n / 5), 3 * (n % 5), 150 - 5 * n);
      stim.put_tower(beats, 1, 15 + 3 * (n / 5), 3 * (n % 5), 200 - 8 * n);
    end
    send_event(beats);
  endtask

  // equal maxima two rows apart across the phi seam, one pair for each of theta 0 to 3 of a half
  task automatic send_seam_merge();
    event_beats_t beats;
    stim.clear_event(beats, stim.next_header());
    stim.put_tower(beats, 0, 30, 1, 40);
    stim.put_tower(beats, 0, 0, 0, 40);
    stim.put_tower(beats, 0, 30, 9, 40);
    stim.put_tower(beats, 0, 0, 9, 40);
    stim.put_tower(beats, 1, 30, 1, 40);
    stim.put_tower(beats, 1, 0, 2, 40);
    stim.put_tower(beats, 1, 30, 9, 40);
    stim.put_tower(beats, 1, 0, 11, 40);
    send_event(beats);
  endtask

  // maxima in the last phi row, next to the seam, at theta 9 to 11
  task automatic send_seam_row(int theta);
    event_beats_t beats;
    stim.clear_event(beats, stim.next_header());
    stim.put_tower(beats, 0, 31, theta, 50);
    stim.put_tower(beats, 1, 31, 20 - theta, 70);
    stim.put_tower(beats, 0, 15, 4, 30);
    send_event(beats);
  endtask

  // single chamber hits in pairs one or two rows apart, so every pair is a tie of two maxima
  task automatic send_chamber_pairs(int kind);
    event_beats_t beats;
    int offsets [7][2] = '{'{2, -2}, '{2, -1}, '{2, 0}, '{2, 1}, '{2, 2}, '{1, -2}, '{1, 2}};
    stim.clear_event(beats, stim.next_header());
    for (int n = 0; n < 4; n++) begin
      int p, t, dp, dt;
      dp = offsets[(kind + n) % 7][0];
      dt = offsets[(kind + n) % 7][1];
      p = 8 * n + stim.random_range(0, 2);
      t = stim.random_range((dt < 0) ? 2 : 0, (dt > 0) ? 13 : 15);
      stim.put_hit(beats, p, t);
      stim.put_hit(beats, p + dp, t + dt);
    end
    send_event(beats);
  endtask

  // equal chamber maxima in pairs at every merge offset and column
  // EM towers bring each event to 34 clusters, so a pair that is kept or merged the wrong way
  // changes the overflow count.
  task automatic send_merge_ties();
    int offsets [7][2] = '{'{2, -2}, '{2, -1}, '{2, 0}, '{2, 1}, '{2, 2}, '{1, -2}, '{1, 2}};
    int waiting [$];

    for (int n = 0; n < 56; n++) waiting.push_back(n);
    while (waiting.size() > 0) begin
      event_beats_t beats;
      int hit_phi [$];
      int hit_theta [$];
      int deferred [$];
      int pairs;

      stim.clear_event(beats, stim.next_header());
      hit_phi.delete();
      hit_theta.delete();
      deferred.delete();
      pairs = 0;
      foreach (waiting[k]) begin
        int dp, dt, column;
        bit placed;
        dp = offsets[waiting[k] / 8][0];
        dt = offsets[waiting[k] / 8][1];
        column = waiting[k] % 8;
        placed = 0;
        for (int pass = 0; pass < 2 && !placed; pass++) begin
          int half, t;
          half = (waiting[k] + pass) % 2;
          t = 8 * half + column;
          if (t + dt < 0 || t + dt > 15) continue;
          for (int p = 0; p + dp < 32 && !placed; p++) begin
            bit clear;
            clear = 1;
            foreach (hit_phi[h])
              if ((phi_distance(hit_phi[h], p) <= 2 && abs_int(hit_theta[h] - t) <= 2) ||
                  (phi_distance(hit_phi[h], p + dp) <= 2 && abs_int(hit_theta[h] - t - dt) <= 2))
                clear = 0;
            if (clear) begin
              stim.put_hit(beats, p, t);
              stim.put_hit(beats, p + dp, t + dt);
              hit_phi.push_back(p);
              hit_theta.push_back(t);
              hit_phi.push_back(p + dp);
              hit_theta.push_back(t + dt);
              placed = 1;
              pairs++;
            end
          end
        end
        if (!placed) deferred.push_back(waiting[k]);
      end
      put_em_grid(beats, 34 - pairs, 60);

      model.run(beats);
      if (model.clusters.size() + model.overflow != 34)
        fail($sformatf("merge ties: %0d pairs give %0d clusters, not 34", pairs,
                       model.clusters.size() + model.overflow));
      send_event(beats);
      waiting = deferred;
    end
  endtask

  // 32 EM seeds in 32 step slots
  // The weakest seeds stand at theta 15, so the last objects formed lead the theta order. Their
  // order is reversed in the second event, because the seed of the last slot has no later slot
  // to lose.
  task automatic send_all_slots(bit reverse);
    event_beats_t beats;
    int rank, weakest;
    stim.clear_event(beats, stim.next_header());
    rank = 0;
    weakest = 0;
    for (int p = 3; p <= 18; p += 3)
      for (int t = 0; t < 16; t += 3)
        if (rank < 32) begin
          if (t == 15) begin
            stim.put_tower(beats, 0, p, t, reverse ? 20 + weakest : 24 - weakest);
            weakest++;
          end else begin
            stim.put_tower(beats, 0, p, t, 250 - 3 * rank);
          end
          rank++;
        end

    model.run(beats);
    if (model.formed.size() != 32) fail($sformatf("all slots: %0d objects, not 32", model.formed.size()));
    send_event(beats);
  endtask

  // towers and hits of few values in the rows next to the phi seam, kept to at most eight objects
  task automatic send_seam_ties();
    event_beats_t beats;
    int rows [6] = '{29, 30, 31, 0, 1, 2};
    do begin
      stim.clear_event(beats, stim.next_header());
      for (int n = 0; n < 12; n++)
        stim.put_tower(beats, n % 2, rows[stim.random_range(0, 5)], stim.random_range(0, 15),
                       (stim.random_range(0, 2) == 0) ? 60 : 40);
      for (int n = 0; n < 5; n++) stim.put_hit(beats, rows[stim.random_range(0, 5)], stim.random_range(0, 15));
      model.run(beats);
    end while (model.formed.size() > 8);
    send_event(beats);
  endtask

  // record fields of the last record received
  function automatic int record_objects();
    return int'(last_record[0][52:49]);
  endfunction

  function automatic int record_component(int k, int j);
    return int'(last_record[1 + k][8 * j +: 8]);
  endfunction

  function automatic void object_place(int k, output int theta, output int phi);
    theta = record_component(0, 0);
    phi = record_component(0, 1);
    if (k > 0) begin
      theta += int'($signed(last_record[1 + k][7:0]));
      phi = (phi + int'($signed(last_record[1 + k][15:8])) + 32) % 32;
    end
  endfunction

  task automatic send_checked(event_beats_t beats, output bit arrived);
    int previous;
    previous = records_checked;
    send_event(beats);
    wait_records();
    arrived = records_checked == previous + 1;
    if (!arrived) fail("directed event without its record");
  endtask

  // calorimeter clusters on both sides of the layer change, all of rank below 32
  // Every kept calorimeter cluster takes the low half of the next word of parameter bank 0, and
  // each tower has its own energy, so the words show which clusters left the queue and in what order.
  task automatic send_layer_change(int kind, int want_kept, int want_objects);
    event_beats_t beats;
    logic [15:0] addresses [$];
    logic [31:0] data [$];
    logic [31:0] header, value;
    int words, wrong, paired;
    bit arrived;

    header = stim.next_header();
    header[0] = 1'b0;
    stim.clear_event(beats, header);
    for (int t = 0; t < 16; t += 3) begin
      case (kind)
        0: stim.put_tower(beats, 0, 2, t, 100 + t);
        1: stim.put_tower(beats, 0, (t % 2 == 0) ? 31 : 0, t, 100 + t);
        default: begin
          stim.put_tower(beats, 0, 31, t, 100 + t);
          stim.put_tower(beats, 0, 2, t, 140 + t);
          stim.put_tower(beats, 1, 6, t, 160 + t);
        end
      endcase
      stim.put_tower(beats, 1, 3, t, 120 + t);
    end

    wait_records();
    reg_write(CONTROL, 32'd1);
    for (int w = 0; w <= want_kept; w++) begin
      addresses.push_back(16'h2000 + 16'(2 * w));
      data.push_back(32'd0);
    end
    bulk_write(addresses, data);
    reg_write(CONTROL, 32'd0);

    send_checked(beats, arrived);
    if (model.clusters.size() != want_kept || model.overflow != 0 || model.formed.size() != want_objects)
      fail($sformatf("layer change %0d: the model keeps %0d clusters, overflow %0d, %0d objects", kind,
                     model.clusters.size(), model.overflow, model.formed.size()));
    if (arrived) begin
      if (last_record[0][60:53] !== 8'd0)
        fail($sformatf("layer change %0d: overflow count %0d in the record", kind, last_record[0][60:53]));
      if (record_objects() != ((want_objects > 8) ? 8 : want_objects))
        fail($sformatf("layer change %0d: %0d objects in the record, %0d formed by hand", kind,
                       record_objects(), want_objects));
      paired = 0;
      for (int k = 0; k < record_objects(); k++)
        if (record_component(k, 2) != 0 && record_component(k, 3) != 0 && record_component(k, 7) == 2) paired++;
      if (kind == 0 && paired != 6)
        fail($sformatf("layer change 0: %0d objects of an EM and a hadronic cluster, not 6", paired));
    end

    reg_write(CONTROL, 32'd1);
    words = 0;
    wrong = 0;
    for (int w = 0; w <= want_kept; w++) begin
      reg_read(16'h2000 + 16'(2 * w), value);
      if (value !== 32'd0) words++;
      if (w < model.clusters.size() && value !== model.parameter_word(w)) wrong++;
      if (w >= model.clusters.size() && value !== 32'd0) wrong++;
    end
    reg_write(CONTROL, 32'd0);
    $display("layer change %0d: %0d parameter words written, %0d of %0d as the model gives, overflow %0d, %0d objects",
             kind, words, want_kept + 1 - wrong, want_kept + 1, last_record[0][60:53], record_objects());
    if (words != want_kept || wrong != 0)
      fail($sformatf("layer change %0d: %0d parameter words written, %0d differ from the model, %0d clusters kept",
                     kind, words, wrong, want_kept));
  endtask

  // a chamber winner of the first EM seed, which seeds its own object in the chamber layer
  task automatic send_chamber_winner(bit weaker);
    event_beats_t beats;
    int want, theta, phi;
    bit arrived, em_object, chamber_object;

    stim.clear_event(beats, stim.next_header());
    stim.put_tower(beats, 0, 12, 6, 200);
    for (int dp = 0; dp < 2; dp++)
      for (int dt = 0; dt < 2; dt++) stim.put_hit(beats, 13 + dp, 7 + dt);
    if (weaker) begin
      stim.put_tower(beats, 0, 24, 2, 120);
      stim.put_tower(beats, 0, 28, 13, 80);
    end
    want = weaker ? 4 : 2;

    send_checked(beats, arrived);
    if (model.formed.size() != want)
      fail($sformatf("chamber winner: the model forms %0d objects, %0d by hand", model.formed.size(), want));
    if (!arrived) return;
    em_object = 0;
    chamber_object = 0;
    for (int k = 0; k < record_objects(); k++) begin
      object_place(k, theta, phi);
      if (theta == 6 && phi == 12 && record_component(k, 2) == 50 && record_component(k, 4) == 16) em_object = 1;
      if (theta == 7 && phi == 13 && record_component(k, 2) == 0 && record_component(k, 4) == 16) chamber_object = 1;
    end
    $display("chamber winner, %0d EM seeds: %0d objects (%0d by hand), EM object %0s, chamber seed object %0s",
             weaker ? 3 : 1, record_objects(), want, em_object ? "found" : "missing",
             chamber_object ? "found" : "missing");
    if (record_objects() != want)
      fail($sformatf("chamber winner, %0d EM seeds: %0d objects in the record, %0d by hand", weaker ? 3 : 1,
                     record_objects(), want));
    if (!em_object) fail("chamber winner: no object of the EM seed with its chamber winner");
    if (!chamber_object) fail("chamber winner: no object seeded by the chamber winner");
  endtask

  // one object away from the origin, the seven slots behind it empty
  task automatic send_single_object();
    event_beats_t beats;
    int nonzero;
    bit arrived;

    stim.clear_event(beats, stim.next_header());
    stim.put_tower(beats, 0, 20, 10, 150);
    send_checked(beats, arrived);
    if (!arrived) return;
    nonzero = 0;
    for (int b = 2; b < 9; b++)
      for (int j = 0; j < 8; j++)
        if (last_record[b][8 * j +: 8] !== 8'd0) nonzero++;
    $display("single object: %0d objects, theta %0d phi %0d, %0d nonzero components in objects 1 to 7, score %0d (model %0d)",
             record_objects(), record_component(0, 0), record_component(0, 1), nonzero,
             $signed(last_record[0][47:32]), model.score);
    if (record_objects() != 1) fail($sformatf("single object: %0d objects in the record", record_objects()));
    if (record_component(0, 0) != 10 || record_component(0, 1) != 20)
      fail($sformatf("single object at theta %0d phi %0d, not 10 and 20", record_component(0, 0),
                     record_component(0, 1)));
    if (nonzero != 0) fail($sformatf("single object: %0d components of objects 1 to 7 not zero", nonzero));
    if (last_record[0][47:32] !== 16'(model.score) || last_record[0][48] !== model.decision)
      fail($sformatf("single object: score %0d decision %0d, model %0d %0d", $signed(last_record[0][47:32]),
                     last_record[0][48], model.score, model.decision));
  endtask

  task automatic run_directed();
    logic [31:0] threshold;
    threshold = {12'd0, 4'd1, 8'd10, 8'd10};
    reconfigure(threshold, 32'h0000_0060, 32'h34, 32'h0000_003c);
    send_group_edge();
    reconfigure(threshold, 32'h0000_0050, 32'h0c, 32'h0000_003c);
    send_rank_23();
    reconfigure(threshold, 32'h0000_0000, 32'h0e, 32'h0000_004c);
    send_last_rank(0);
    send_last_rank(2);
    reconfigure(threshold, 32'h0000_0000, 32'h34, 32'h0000_003c);
    send_many_seeds();
    send_seam_merge();
    send_seam_row(9);
    send_seam_row(10);
    reconfigure(threshold, 32'h0000_0000, 32'h0e, 32'h0000_000c);
    for (int kind = 0; kind < 7; kind++) send_chamber_pairs(kind);
    send_merge_ties();
    reconfigure(threshold, 32'h0000_0000, 32'h0c, 32'h0000_000c);
    send_all_slots(0);
    send_all_slots(1);
    reconfigure(threshold, 32'h0000_0000, 32'h24, 32'h0000_000c);
    for (int n = 0; n < 6; n++) send_seam_ties();

    // hadronic windows theta 0 and phi 1 pair EM row 2 with hadronic row 3
    reconfigure(threshold, 32'h0000_0040, 32'h34, 32'h0000_002c);
    send_layer_change(0, 12, 6);
    send_layer_change(1, 12, 12);
    send_layer_change(2, 24, 18);
    reconfigure(threshold, 32'h0000_0555, 32'h24, 32'h0000_004c);
    send_chamber_winner(0);
    send_chamber_winner(1);
    send_single_object();
  endtask

  task automatic run_matching();
    event_beats_t beats;

    if (seed == 1) run_directed();

    // EM then hadronic, hadronic windows of two, chamber windows of three
    reconfigure({12'd0, 4'd1, 8'd10, 8'd10}, 32'h0000_0fa5, 32'h34, 32'h0000_002c);
    send_r7();
    send_r8();
    send_r3(0, 1);
    send_r9();
    for (int n = 0; n < 3; n++) begin
      stim.make_typical(beats, stim.random_range(6, 12));
      send_event(beats);
    end

    // hadronic then EM
    reconfigure({12'd0, 4'd1, 8'd10, 8'd10}, 32'h0000_0f5a, 32'h31, 32'h0000_003d);
    send_r3(1, 0);
    send_r7();
    send_r9();

    // chamber, EM, hadronic, sorted on the chamber total
    reconfigure({12'd0, 4'd2, 8'd10, 8'd10}, 32'h0000_0fff, 32'h12, 32'h0000_004c);
    for (int n = 0; n < 4; n++) begin
      stim.make_typical(beats, stim.random_range(6, 14));
      send_event(beats);
    end
    send_r8();

    // random setups
    for (int n = 0; n < 3; n++) begin
      logic [31:0] order;
      order = {26'd0, 2'(stim.random_range(0, 3)), 2'(stim.random_range(0, 2)), 2'(stim.random_range(0, 2))};
      reconfigure(random_threshold(), {20'd0, 12'(stim.random32())}, order, random_network(12, 13));
      for (int k = 0; k < 3; k++) begin
        stim.make_typical(beats, stim.random_range(4, 14));
        send_event(beats);
      end
    end
    wait_records();
    check_counters("matching");
  endtask

  // main

  initial begin
    real limit_us;
    logic [31:0] seed_word;
    #0.002;
    seed_word = 32'h9e37_79b9 ^ 32'(seed * 7919);
    for (int i = 0; i < test_name.len(); i++) seed_word = seed_word * 31 + 32'(test_name[i]);
    stim = new(seed_word);
    latency_d = 0;
    period_p = 576;
    lanes = 8;

    limit_us = 60000.0;
    if (!$value$plusargs("limit_us=%f", limit_us)) limit_us = (ring_period > 20.0) ? 60000.0 : 8000.0;
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: run not finished after %.0f us", limit_us));
        finish_run();
      end
    join_none

    $display("run %s, core_clk %.2f ns, ring_clk %.2f ns, seed %0d", test_name, core_period,
             ring_period, seed);
    if (test_name == "matching") start_running(1, 12, 13);
    else if (test_name != "ring") start_running(0, 9, 11);
    case (test_name)
      "events": run_events();
      "workload": run_workload();
      "framing": run_framing();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "ring": run_ring();
      "matching": run_matching();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  function automatic void finish_run();
    if (first_latency < 0) fail("no record was checked");
    report_phases();
    $display("events accepted %0d, records checked against the model %0d, ring frames %0d",
             events_checked, records_checked, ring_frames);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endfunction

endmodule
