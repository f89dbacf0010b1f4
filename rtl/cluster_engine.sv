module cluster_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mem_rst_n,
  input  logic        scan_en,
  input  logic        beat_valid,
  input  logic [7:0]  beat_index,
  input  logic [63:0] beat_data,
  input  logic        evt_start,
  input  logic        evt_abort,
  input  logic [7:0]  cfg_thr_em,
  input  logic [7:0]  cfg_thr_had,
  input  logic [3:0]  cfg_thr_ch,
  output logic        rf_wr0_en,
  output logic [4:0]  rf_wr0_index,
  output logic [31:0] rf_wr0_entry,
  output logic        rf_wr1_en,
  output logic [4:0]  rf_wr1_index,
  output logic [31:0] rf_wr1_entry,
  output logic        par_we,
  output logic        par_wbank,
  output logic [5:0]  par_waddr,
  output logic [63:0] par_din,
  output logic [63:0] par_bm,
  output logic [7:0]  overflow_count,
  output logic        busy
);

  // the collector takes the last clusters at step 154, 27 cycles after beat 136
  localparam logic [7:0] LAST_STEP = 8'd154;

  logic        active;
  logic        tail;
  logic [7:0]  step;
  logic        beat_advance;
  logic        advance;
  logic        load;
  logic        bank;
  logic        pending;

  logic              calo_valid;
  logic              calo_hadronic;
  logic [4:0]        calo_phi;
  logic [2:0]        calo_slot;
  logic [2:0][3:0]   calo_theta;
  logic [2:0][11:0]  calo_total;
  logic [2:0][7:0]   calo_centre;
  logic [2:0][3:0]   calo_hits;
  logic              chamber_valid;
  logic [4:0]        chamber_phi;
  logic [2:0]        chamber_slot;
  logic [2:0][3:0]   chamber_theta;
  logic [2:0][7:0]   chamber_total;
  logic [2:0][3:0]   chamber_centre;
  logic [2:0][3:0]   chamber_hits;

  // steps: beats 9..136 are steps 0..127, the tail runs one step a cycle after them
  assign beat_advance = active & beat_valid & (beat_index >= 8'd9);
  assign advance = (beat_advance | tail) & ~evt_abort;
  assign load = active & beat_valid & (beat_index >= 8'd1) & (beat_index <= 8'd8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      tail <= 1'b0;
      step <= 8'd0;
      bank <= 1'b0;
    end else if (evt_start) begin
      active <= 1'b1;
      tail <= 1'b0;
      step <= 8'd0;
      bank <= beat_data[0];
    end else if (evt_abort) begin
      active <= 1'b0;
      tail <= 1'b0;
    end else begin
      if (advance) begin
        step <= step + 8'd1;
      end
      if (beat_advance && step == 8'd127) begin
        tail <= 1'b1;
      end else if (tail && step == LAST_STEP) begin
        tail <= 1'b0;
      end
      if (!tail && step > LAST_STEP && !pending) begin
        active <= 1'b0;
      end
    end
  end

  assign busy = active;

  calorimeter_pipe u_calorimeter_pipe (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .advance(advance),
    .flush(evt_start | evt_abort),
    .step(step),
    .beat_data(beat_data),
    .cfg_thr_em(cfg_thr_em),
    .cfg_thr_had(cfg_thr_had),
    .found_valid(calo_valid),
    .found_hadronic(calo_hadronic),
    .found_phi(calo_phi),
    .found_slot(calo_slot),
    .found_theta(calo_theta),
    .found_total(calo_total),
    .found_centre(calo_centre),
    .found_hits(calo_hits)
  );

  chamber_pipe u_chamber_pipe (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(load),
    .beat_data(beat_data),
    .advance(advance),
    .flush(evt_start | evt_abort),
    .step(step),
    .cfg_thr_ch(cfg_thr_ch),
    .found_valid(chamber_valid),
    .found_phi(chamber_phi),
    .found_slot(chamber_slot),
    .found_theta(chamber_theta),
    .found_total(chamber_total),
    .found_centre(chamber_centre),
    .found_hits(chamber_hits)
  );

  collector u_collector (
    .clk(clk),
    .rst_n(rst_n),
    .mem_rst_n(mem_rst_n),
    .scan_en(scan_en),
    .evt_start(evt_start),
    .evt_abort(evt_abort),
    .advance(advance),
    .bank(bank),
    .calo_valid(calo_valid),
    .calo_hadronic(calo_hadronic),
    .calo_phi(calo_phi),
    .calo_slot(calo_slot),
    .calo_theta(calo_theta),
    .calo_total(calo_total),
    .calo_centre(calo_centre),
    .calo_hits(calo_hits),
    .chamber_valid(chamber_valid),
    .chamber_phi(chamber_phi),
    .chamber_slot(chamber_slot),
    .chamber_theta(chamber_theta),
    .chamber_total(chamber_total),
    .chamber_centre(chamber_centre),
    .chamber_hits(chamber_hits),
    .pending(pending),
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
    .overflow_count(overflow_count)
  );

endmodule
