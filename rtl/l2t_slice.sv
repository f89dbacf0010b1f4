module l2t_slice #(
  parameter int MAC_LANES = 4
) (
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

  // chains are stitched by the flow
  assign scan_out = '0;

  // interconnect
  logic        rst_n;
  logic        mem_rst_n;
  logic        valid_rst_n;
  logic        reset_notice;
  logic        reset_seen;
  logic        ring_rst_sync_n;
  logic        cfg_rst_n;
  logic        both_rst_n;
  logic        beat_valid;
  logic [7:0]  beat_index;
  logic [63:0] beat_data;
  logic        evt_start;
  logic        evt_end;
  logic        evt_abort;
  logic [31:0] header;
  logic        receiver_busy;
  logic        drop_pulse;
  logic [3:0]  error_pulse;
  logic        ring_req;
  logic        ring_cmd_read;
  logic [15:0] ring_cmd_address;
  logic [31:0] ring_cmd_data;
  logic        ring_ack;
  logic        ring_result_rejected;
  logic [31:0] ring_result_data;
  logic        reg_write;
  logic [3:0]  reg_address;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reject_pulse;
  logic        busy_all;
  logic        status_busy;
  logic        status_halted;
  logic [6:0]  ring_sram_sel;
  logic        ring_sram_we;
  logic        ring_sram_re;
  logic [7:0]  ring_sram_addr;
  logic        ring_sram_half;
  logic [31:0] ring_sram_wdata;
  logic        cfg_stop;
  logic [7:0]  cfg_thr_em;
  logic [7:0]  cfg_thr_had;
  logic [3:0]  cfg_thr_ch;
  logic [11:0] cfg_window;
  logic [5:0]  cfg_seed_order;
  logic [3:0]  cfg_shift;
  logic [2:0]  cfg_sort_key;
  logic        rf_wr0_en;
  logic [4:0]  rf_wr0_index;
  logic [31:0] rf_wr0_entry;
  logic        rf_wr1_en;
  logic [4:0]  rf_wr1_index;
  logic [31:0] rf_wr1_entry;
  logic        par_we;
  logic        par_wbank;
  logic [5:0]  par_waddr;
  logic [63:0] par_din;
  logic [63:0] par_bm;
  logic [7:0]  overflow_count;
  logic        cluster_busy;
  logic match_start;
  logic load;
  logic timer_busy;
  logic         par_re;
  logic         par_rbank;
  logic [5:0]   par_raddr;
  logic [63:0]  par_rdata0;
  logic [63:0]  par_rdata1;
  logic [511:0] obj_data;
  logic [3:0]   obj_count;
  logic         match_busy;
  logic [1:0]   rf_rd0_layer;
  logic [31:0]  rf_rd1_entry;
  logic [31:0]  rf_rd2_entry;
  logic [31:0]  rf_rd3_entry;
  logic [4:0]   rf_rd0_index;
  logic [4:0]   rf_rd1_index;
  logic [4:0]   rf_rd2_index;
  logic [4:0]   rf_rd3_index;
  logic [383:0] rf_entry_total;
  logic [63:0]  rf_entry_layer;
  logic [31:0]  rf_entry_used;
  logic [31:0]  rf_entry_valid;
  logic [31:0]  rf_window_hit;
  logic [31:0]  rf_used_set;
  logic         match_obj_valid;
  logic [4:0]   match_obj_seed_index;
  logic [1:0]   match_obj_seed_layer;
  logic [2:0]   match_obj_winner_valid;
  logic [14:0]  match_obj_winner_index;
  logic         built_object_valid;
  logic [63:0]  built_object_data;
  logic [3:0]        w_re;
  logic [3:0][7:0]   w_addr;
  logic [3:0][31:0]  w_rdata;
  logic              b_re;
  logic [7:0]        b_addr;
  logic [31:0]       b_rdata;
  logic              record_begin;
  logic [511:0]      record_objects;
  logic [31:0]       record_header;
  logic [7:0]        record_overflow;
  logic [3:0]        record_count;
  logic signed [15:0] score;
  logic              decision;
  logic              network_busy;
  logic              record_sent;
  logic [1:0] param_ring;
  logic [1:0] param_write;
  logic [1:0] param_read;
  logic [63:0] ring_param_bm;
  logic [3:0] weight_ring;
  logic       bias_ring;


  // resets
  reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_n)
  );

  // rec_valid alone, so that its reset reaches it well within a core_clk period of core_rst_n
  reset_sync u_valid_reset_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(valid_rst_n)
  );

  // Flops that drive SRAM inputs, configuration writes or the record lines other than rec_valid take this
  // copy, synchronized on assertion too, so that a core reset never moves them between clock edges.
  reset_sync #(
    .ASYNC_ASSERT(1'b0)
  ) u_memory_reset_sync (
    .clk(core_clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(mem_rst_n)
  );

  // the configuration clears only when both resets are asserted together
  assign both_rst_n = core_rst_n | ring_rst_n;

  reset_sync u_config_reset_sync (
    .clk(core_clk),
    .rst_n_in(both_rst_n),
    .test_mode(test_mode),
    .rst_n_out(cfg_rst_n)
  );

  reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .rst_n_in(ring_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_rst_sync_n)
  );

  ev_receiver #(
    .MAC_LANES(MAC_LANES)
  ) u_ev_receiver (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .ev_data(ev_data),
    .ev_valid(ev_valid),
    .ev_start(ev_start),
    .ev_end(ev_end),
    .cfg_stop(cfg_stop),
    .beat_valid(beat_valid),
    .beat_index(beat_index),
    .beat_data(beat_data),
    .evt_start(evt_start),
    .evt_end(evt_end),
    .evt_abort(evt_abort),
    .header(header),
    .busy(receiver_busy),
    .drop_pulse(drop_pulse),
    .error_pulse(error_pulse)
  );

  ring_node u_ring_node (
    .clk(ring_clk),
    .rst_n(ring_rst_sync_n),
    .reset_notice(reset_notice),
    .reset_seen(reset_seen),
    .scan_en(scan_en),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .req(ring_req),
    .cmd_read(ring_cmd_read),
    .cmd_address(ring_cmd_address),
    .cmd_data(ring_cmd_data),
    .ack(ring_ack),
    .result_rejected(ring_result_rejected),
    .result_data(ring_result_data)
  );

  ring_bridge u_ring_bridge (
    .clk(core_clk),
    .mem_rst_n(mem_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .scan_en(scan_en),
    .reset_notice(reset_notice),
    .reset_seen(reset_seen),
    .req(ring_req),
    .cmd_read(ring_cmd_read),
    .cmd_address(ring_cmd_address),
    .cmd_data(ring_cmd_data),
    .ack(ring_ack),
    .result_rejected(ring_result_rejected),
    .result_data(ring_result_data),
    .cfg_stop(cfg_stop),
    .busy_all(busy_all),
    .status_busy(status_busy),
    .status_halted(status_halted),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reject_pulse(reject_pulse),
    .ring_sram_sel(ring_sram_sel),
    .ring_sram_we(ring_sram_we),
    .ring_sram_re(ring_sram_re),
    .ring_sram_addr(ring_sram_addr),
    .ring_sram_half(ring_sram_half),
    .ring_sram_wdata(ring_sram_wdata),
    .param_dout0(par_rdata0),
    .param_dout1(par_rdata1),
    .weight_dout(w_rdata),
    .bias_dout(b_rdata)
  );

  // an event is in flight in any of these units
  assign busy_all = receiver_busy | cluster_busy | timer_busy | match_busy | network_busy | rec_valid;

  config_regs #(
    .MAC_LANES(MAC_LANES)
  ) u_config_regs (
    .clk(core_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .scan_en(scan_en),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .drop_pulse(drop_pulse),
    .error_pulse(error_pulse),
    .record_sent(record_sent),
    .reject_pulse(reject_pulse),
    .status_busy(status_busy),
    .status_halted(status_halted),
    .cfg_stop(cfg_stop),
    .cfg_thr_em(cfg_thr_em),
    .cfg_thr_had(cfg_thr_had),
    .cfg_thr_ch(cfg_thr_ch),
    .cfg_window(cfg_window),
    .cfg_seed_order(cfg_seed_order),
    .cfg_shift(cfg_shift),
    .cfg_sort_key(cfg_sort_key)
  );

  // cluster search

  cluster_engine u_cluster_engine (
    .clk(core_clk),
    .rst_n(rst_n),
    .mem_rst_n(mem_rst_n),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_index(beat_index),
    .beat_data(beat_data),
    .evt_start(evt_start),
    .evt_abort(evt_abort),
    .cfg_thr_em(cfg_thr_em),
    .cfg_thr_had(cfg_thr_had),
    .cfg_thr_ch(cfg_thr_ch),
    .rf_wr0_en(rf_wr0_en),
    .rf_wr0_index(rf_wr0_index),
    .rf_wr0_entry(rf_wr0_entry),
    .rf_wr1_en(rf_wr1_en),
    .rf_wr1_index(rf_wr1_index),
    .rf_wr1_entry(rf_wr1_entry),
    .par_we(par_we),
    .par_wbank(par_wbank),
    .par_waddr(par_waddr),
    .par_din(par_din),
    .par_bm(par_bm),
    .overflow_count(overflow_count),
    .busy(cluster_busy)
  );

  // fixed offsets from the end marker

  event_timer u_event_timer (
    .clk(core_clk),
    .rst_n(rst_n),
    .evt_end(evt_end),
    .match_start(match_start),
    .load(load),
    .busy(timer_busy)
  );

  // matching and ordering

  cluster_regfile u_cluster_regfile (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(evt_start),
    .wr0_en(rf_wr0_en),
    .wr0_index(rf_wr0_index),
    .wr0_entry(rf_wr0_entry),
    .wr1_en(rf_wr1_en),
    .wr1_index(rf_wr1_index),
    .wr1_entry(rf_wr1_entry),
    .used_set(rf_used_set),
    .cfg_window(cfg_window),
    .rd0_index(rf_rd0_index),
    .rd0_layer(rf_rd0_layer),
    .rd1_index(rf_rd1_index),
    .rd1_entry(rf_rd1_entry),
    .rd2_index(rf_rd2_index),
    .rd2_entry(rf_rd2_entry),
    .rd3_index(rf_rd3_index),
    .rd3_entry(rf_rd3_entry),
    .entry_total(rf_entry_total),
    .entry_layer(rf_entry_layer),
    .entry_used(rf_entry_used),
    .entry_valid(rf_entry_valid),
    .window_hit(rf_window_hit)
  );

  match_unit u_match_unit (
    .clk(core_clk),
    .rst_n(rst_n),
    .match_start(match_start),
    .cfg_seed_order(cfg_seed_order),
    .entry_total(rf_entry_total),
    .entry_layer(rf_entry_layer),
    .entry_used(rf_entry_used),
    .entry_valid(rf_entry_valid),
    .window_hit(rf_window_hit),
    .seed_index(rf_rd0_index),
    .seed_layer(rf_rd0_layer),
    .used_set(rf_used_set),
    .obj_valid(match_obj_valid),
    .obj_seed_index(match_obj_seed_index),
    .obj_seed_layer(match_obj_seed_layer),
    .obj_winner_valid(match_obj_winner_valid),
    .obj_winner_index(match_obj_winner_index),
    .match_busy(match_busy)
  );

  object_builder u_object_builder (
    .clk(core_clk),
    .rst_n(rst_n),
    .mem_rst_n(mem_rst_n),
    .obj_valid(match_obj_valid),
    .obj_seed_index(match_obj_seed_index),
    .obj_seed_layer(match_obj_seed_layer),
    .obj_winner_valid(match_obj_winner_valid),
    .obj_winner_index(match_obj_winner_index),
    .rd1_index(rf_rd1_index),
    .rd1_entry(rf_rd1_entry),
    .rd2_index(rf_rd2_index),
    .rd2_entry(rf_rd2_entry),
    .rd3_index(rf_rd3_index),
    .rd3_entry(rf_rd3_entry),
    .par_re(par_re),
    .par_rbank(par_rbank),
    .par_raddr(par_raddr),
    .par_rdata0(par_rdata0),
    .par_rdata1(par_rdata1),
    .object_valid(built_object_valid),
    .object_data(built_object_data)
  );

  object_sorter u_object_sorter (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .match_start(match_start),
    .cfg_sort_key(cfg_sort_key),
    .object_valid(built_object_valid),
    .object_data(built_object_data),
    .obj_data(obj_data),
    .obj_count(obj_count)
  );

  // network and record

  network #(
    .MAC_LANES(MAC_LANES)
  ) u_network (
    .clk(core_clk),
    .rst_n(rst_n),
    .mem_rst_n(mem_rst_n),
    .scan_en(scan_en),
    .load(load),
    .obj_data(obj_data),
    .obj_count(obj_count),
    .header(header),
    .overflow_count(overflow_count),
    .cfg_shift(cfg_shift),
    .w_re(w_re),
    .w_addr(w_addr),
    .w_rdata(w_rdata),
    .b_re(b_re),
    .b_addr(b_addr),
    .b_rdata(b_rdata),
    .record_start(record_begin),
    .record_objects(record_objects),
    .record_header(record_header),
    .record_overflow(record_overflow),
    .record_count(record_count),
    .score(score),
    .decision(decision),
    .busy(network_busy)
  );

  record_tx u_record_tx (
    .clk(core_clk),
    .rst_n(valid_rst_n),
    .out_rst_n(mem_rst_n),
    .scan_en(scan_en),
    .record_start(record_begin),
    .record_objects(record_objects),
    .record_header(record_header),
    .record_overflow(record_overflow),
    .record_count(record_count),
    .score(score),
    .decision(decision),
    .rec_data(rec_data),
    .rec_valid(rec_valid),
    .rec_start(rec_start),
    .rec_end(rec_end),
    .record_sent(record_sent)
  );

  // parameter SRAMs
  // the ring reaches an SRAM only while processing is halted, so it never meets the collector or the builder

  assign ring_param_bm = ring_sram_half ? {32'hFFFFFFFF, 32'h0} : {32'h0, 32'hFFFFFFFF};

  assign param_ring[0] = ring_sram_sel[0] & (ring_sram_we | ring_sram_re);
  assign param_ring[1] = ring_sram_sel[1] & (ring_sram_we | ring_sram_re);
  assign param_write[0] = par_we & ~par_wbank;
  assign param_write[1] = par_we & par_wbank;
  assign param_read[0] = par_re & ~par_rbank;
  assign param_read[1] = par_re & par_rbank;

  sram_64x64 u_param_sram0 (
    .clk(core_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .men(param_ring[0] | param_write[0] | param_read[0]),
    .wen(param_ring[0] ? ring_sram_we : param_write[0]),
    .ren(param_ring[0] ? ring_sram_re : param_read[0]),
    .addr(param_ring[0] ? ring_sram_addr[5:0] : (param_write[0] ? par_waddr : par_raddr)),
    .din(param_ring[0] ? {ring_sram_wdata, ring_sram_wdata} : par_din),
    .bm(param_ring[0] ? ring_param_bm : par_bm),
    .dout_q(par_rdata0)
  );

  sram_64x64 u_param_sram1 (
    .clk(core_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .men(param_ring[1] | param_write[1] | param_read[1]),
    .wen(param_ring[1] ? ring_sram_we : param_write[1]),
    .ren(param_ring[1] ? ring_sram_re : param_read[1]),
    .addr(param_ring[1] ? ring_sram_addr[5:0] : (param_write[1] ? par_waddr : par_raddr)),
    .din(param_ring[1] ? {ring_sram_wdata, ring_sram_wdata} : par_din),
    .bm(param_ring[1] ? ring_param_bm : par_bm),
    .dout_q(par_rdata1)
  );

  // weight and bias SRAMs

  assign weight_ring = ring_sram_sel[5:2] & {4{ring_sram_we | ring_sram_re}};
  assign bias_ring = ring_sram_sel[6] & (ring_sram_we | ring_sram_re);

  sram_256x32 u_weight_sram0 (
    .clk(core_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .men(weight_ring[0] | w_re[0]),
    .wen(weight_ring[0] & ring_sram_we),
    .ren(weight_ring[0] ? ring_sram_re : w_re[0]),
    .addr(weight_ring[0] ? ring_sram_addr : w_addr[0]),
    .din(ring_sram_wdata),
    .bm(32'hFFFFFFFF),
    .dout_q(w_rdata[0])
  );

  sram_256x32 u_weight_sram1 (
    .clk(core_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .men(weight_ring[1] | w_re[1]),
    .wen(weight_ring[1] & ring_sram_we),
    .ren(weight_ring[1] ? ring_sram_re : w_re[1]),
    .addr(weight_ring[1] ? ring_sram_addr : w_addr[1]),
    .din(ring_sram_wdata),
    .bm(32'hFFFFFFFF),
    .dout_q(w_rdata[1])
  );

  sram_256x32 u_weight_sram2 (
    .clk(core_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .men(weight_ring[2] | w_re[2]),
    .wen(weight_ring[2] & ring_sram_we),
    .ren(weight_ring[2] ? ring_sram_re : w_re[2]),
    .addr(weight_ring[2] ? ring_sram_addr : w_addr[2]),
    .din(ring_sram_wdata),
    .bm(32'hFFFFFFFF),
    .dout_q(w_rdata[2])
  );

  sram_256x32 u_weight_sram3 (
    .clk(core_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .men(weight_ring[3] | w_re[3]),
    .wen(weight_ring[3] & ring_sram_we),
    .ren(weight_ring[3] ? ring_sram_re : w_re[3]),
    .addr(weight_ring[3] ? ring_sram_addr : w_addr[3]),
    .din(ring_sram_wdata),
    .bm(32'hFFFFFFFF),
    .dout_q(w_rdata[3])
  );

  sram_256x32 u_bias_sram (
    .clk(core_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .men(bias_ring | b_re),
    .wen(bias_ring & ring_sram_we),
    .ren(bias_ring ? ring_sram_re : b_re),
    .addr(bias_ring ? ring_sram_addr : b_addr),
    .din(ring_sram_wdata),
    .bm(32'hFFFFFFFF),
    .dout_q(b_rdata)
  );

endmodule
