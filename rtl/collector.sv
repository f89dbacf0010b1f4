module collector (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   mem_rst_n,
  input  logic                   scan_en,
  input  logic                   evt_start,
  input  logic                   evt_abort,
  input  logic                   advance,
  input  logic                   bank,
  input  logic                   calo_valid,
  input  logic                   calo_hadronic,
  input  logic [4:0]             calo_phi,
  input  logic [2:0]             calo_slot,
  input  logic [2:0][3:0]        calo_theta,
  input  logic [2:0][11:0]       calo_total,
  input  logic [2:0][7:0]        calo_centre,
  input  logic [2:0][3:0]        calo_hits,
  input  logic                   chamber_valid,
  input  logic [4:0]             chamber_phi,
  input  logic [2:0]             chamber_slot,
  input  logic [2:0][3:0]        chamber_theta,
  input  logic [2:0][7:0]        chamber_total,
  input  logic [2:0][3:0]        chamber_centre,
  input  logic [2:0][3:0]        chamber_hits,
  output logic                   pending,
  output logic                   rf_wr0_en,
  output logic [4:0]             rf_wr0_index,
  output logic [31:0]            rf_wr0_entry,
  output logic                   rf_wr1_en,
  output logic [4:0]             rf_wr1_index,
  output logic [31:0]            rf_wr1_entry,
  output logic                   par_we,
  output logic                   par_wbank,
  output logic [5:0]             par_waddr,
  output logic [63:0]            par_din,
  output logic [63:0]            par_bm,
  output logic [7:0]             overflow_count
);

  // queue entry: rank, layer, phi, theta, total, centre, hits
  localparam int ENTRY_WIDTH = 40;

  logic                          clear;
  logic [5:0]                    rank_base;
  logic [1:0]                    calo_count;
  logic [1:0]                    chamber_count;
  logic [6:0]                    rank_end;
  logic [6:0]                    calo_room;
  logic [6:0]                    chamber_room;
  logic [1:0]                    calo_push;
  logic [1:0]                    chamber_push;
  logic [2:0]                    overflow_step;
  logic [8:0]                    overflow_sum;
  logic [2:0][ENTRY_WIDTH-1:0]   calo_entry;
  logic [2:0][ENTRY_WIDTH-1:0]   chamber_entry;

  logic                          calo_head_valid;
  logic [ENTRY_WIDTH-1:0]        calo_head;
  logic                          chamber_head_valid;
  logic [ENTRY_WIDTH-1:0]        chamber_head;
  logic                          write_cycle;
  logic [4:0]                    word;
  logic [11:0]                   calo_ring;
  logic [11:0]                   chamber_ring;
  logic                          output_gclk;

  assign clear = evt_start | evt_abort;

  // ranks of this step: calorimeter first, then chamber, each in theta order
  assign calo_count = (advance & calo_valid) ? (2'(calo_slot[0]) + 2'(calo_slot[1]) + 2'(calo_slot[2])) : 2'd0;
  assign chamber_count = (advance & chamber_valid) ? (2'(chamber_slot[0]) + 2'(chamber_slot[1]) + 2'(chamber_slot[2])) : 2'd0;
  assign rank_end = 7'(rank_base) + 7'(calo_count) + 7'(chamber_count);
  assign calo_room = 7'd32 - 7'(rank_base);
  assign chamber_room = (rank_base + 6'(calo_count) >= 6'd32) ? 7'd0 : (7'd32 - 7'(rank_base) - 7'(calo_count));
  assign calo_push = (7'(calo_count) > calo_room) ? 2'(calo_room) : calo_count;
  assign chamber_push = (7'(chamber_count) > chamber_room) ? 2'(chamber_room) : chamber_count;
  assign overflow_step = (rank_end > 7'd32) ? 3'(rank_end - 7'd32) : 3'd0;
  assign overflow_sum = 9'(overflow_count) + 9'(overflow_step);

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      calo_entry[i] = {5'(rank_base + 6'(i)), 1'b0, calo_hadronic, calo_phi, calo_theta[i], calo_total[i], calo_centre[i], calo_hits[i]};
      chamber_entry[i] = {5'(rank_base + 6'(calo_count) + 6'(i)), 2'd2, chamber_phi, chamber_theta[i], 4'd0, chamber_total[i], 4'd0, chamber_centre[i], chamber_hits[i]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rank_base <= 6'd0;
    end else if (clear) begin
      rank_base <= 6'd0;
    end else if (rank_end > 7'd32) begin
      rank_base <= 6'd32;
    end else begin
      rank_base <= 6'(rank_end);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_count <= 8'd0;
    end else if (evt_start) begin
      overflow_count <= 8'd0;
    end else if (!evt_abort) begin
      overflow_count <= overflow_sum[8] ? 8'd255 : overflow_sum[7:0];
    end
  end

  cluster_queue #(
    .WIDTH(ENTRY_WIDTH)
  ) u_calo_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(clear),
    .push_count(calo_push),
    .push_entry(calo_entry),
    .head_valid(calo_head_valid),
    .head_entry(calo_head)
  );

  cluster_queue #(
    .WIDTH(ENTRY_WIDTH)
  ) u_chamber_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(clear),
    .push_count(chamber_push),
    .push_entry(chamber_entry),
    .head_valid(chamber_head_valid),
    .head_entry(chamber_head)
  );

  // one register-file write per queue and one parameter word per cycle
  assign write_cycle = (calo_head_valid | chamber_head_valid) & ~clear;
  assign calo_ring = calo_head[23:12] - 12'(calo_head[11:4]);
  assign chamber_ring = chamber_head[23:12] - 12'(chamber_head[11:4]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= 5'd0;
    end else if (clear) begin
      word <= 5'd0;
    end else if (write_cycle) begin
      word <= word + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rf_wr0_en <= 1'b0;
      rf_wr1_en <= 1'b0;
    end else begin
      rf_wr0_en <= calo_head_valid & ~clear;
      rf_wr1_en <= chamber_head_valid & ~clear;
    end
  end

  // SRAM inputs reset synchronously, see the specification on resets
  always_ff @(posedge clk) begin
    if (!mem_rst_n) begin
      par_we <= 1'b0;
    end else begin
      par_we <= write_cycle;
    end
  end

  clock_gate u_cg_output (
    .clk(clk),
    .enable(write_cycle),
    .test_enable(scan_en),
    .gclk(output_gclk)
  );

  always_ff @(posedge output_gclk or negedge rst_n) begin
    if (!rst_n) begin
      rf_wr0_index <= 5'd0;
      rf_wr0_entry <= 32'd0;
      rf_wr1_index <= 5'd0;
      rf_wr1_entry <= 32'd0;
    end else begin
      rf_wr0_index <= calo_head[39:35];
      rf_wr0_entry <= {1'b1, 1'b0, bank, word, 1'b0, calo_head[34:33], calo_head[23:12], calo_head[32:28], calo_head[27:24]};
      rf_wr1_index <= chamber_head[39:35];
      rf_wr1_entry <= {1'b1, 1'b0, bank, word, 1'b1, chamber_head[34:33], chamber_head[23:12], chamber_head[32:28], chamber_head[27:24]};
    end
  end

  // parameter word, no reset since par_we qualifies it
  always_ff @(posedge output_gclk) begin
    par_wbank <= bank;
    par_waddr <= {1'b0, word};
    par_din <= {8'd0, chamber_head[3:0], chamber_ring, chamber_head[11:4], 8'd0, calo_head[3:0], calo_ring, calo_head[11:4]};
    par_bm <= {{32{chamber_head_valid}}, {32{calo_head_valid}}};
  end

  assign pending = calo_head_valid | chamber_head_valid | rf_wr0_en | rf_wr1_en;

endmodule
