module chamber_pipe (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   load,
  input  logic [63:0]            beat_data,
  input  logic                   advance,
  input  logic                   flush,
  input  logic [7:0]             step,
  input  logic [3:0]             cfg_thr_ch,
  output logic                   found_valid,
  output logic [4:0]             found_phi,
  output logic [2:0]             found_slot,
  output logic [2:0][3:0]        found_theta,
  output logic [2:0][7:0]        found_total,
  output logic [2:0][3:0]        found_centre,
  output logic [2:0][3:0]        found_hits
);

  logic [31:0][15:0]      hit_row;
  logic [31:0][15:0]      next_hit_row;
  logic [15:0][3:0]       energy;
  logic [5:0][15:0][3:0]  energy_row;
  logic [4:0][15:0]       flag_row;
  logic [15:0]            maximum;

  logic                   push;
  logic [4:0]             test_code;
  logic                   evaluate;
  logic                   half;
  logic [6:0]             eval_code;
  logic [4:0][15:0][3:0]  select_value;
  logic [4:0][15:0]       select_flag;

  logic                   map_gclk;
  logic                   window_gclk;

  // rows -3..3 (29, 30, 31, 0, 1, 2, 3) are pushed in steps 0..6, row n >= 4 at step 2n
  assign push = advance & ((step <= 8'd6) | (~step[0] & (step >= 8'd8) & (step <= 8'd68)));

  // hit map, loaded four rows a beat and turned one row a push
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      if (load) begin
        if (i < 28) begin
          next_hit_row[i] = hit_row[(i + 4) % 32];
        end else begin
          next_hit_row[i] = beat_data[16 * (i % 4) +: 16];
        end
      end else begin
        next_hit_row[i] = hit_row[(i + 1) % 32];
      end
    end
  end

  clock_gate u_cg_map (
    .clk(clk),
    .enable(load | push),
    .test_enable(scan_en),
    .gclk(map_gclk)
  );

  always_ff @(posedge map_gclk) begin
    hit_row <= next_hit_row;
  end

  // pseudo-energies of the row in place 29
  always_comb begin
    for (int t = 0; t < 16; t++) begin
      logic [3:0] count;
      count = 4'd0;
      for (int r = 28; r <= 30; r++) begin
        for (int e = -1; e <= 1; e++) begin
          if (t + e >= 0 && t + e <= 15) begin
            count = count + 4'(hit_row[r][(t + e + 16) % 16]);
          end
        end
      end
      energy[t] = hit_row[29][t] ? count : 4'd0;
    end
  end

  // local maxima of the row before the pushed one
  assign test_code = (step <= 8'd6) ? 5'(step[4:0] + 5'd28) : 5'(step[5:1] + 5'd31);

  max_test #(
    .WIDTH(4)
  ) u_max_test (
    .older_row(energy_row[1]),
    .centre_row(energy_row[0]),
    .newer_row(energy),
    .threshold(cfg_thr_ch),
    .seam_older(test_code == 5'd0),
    .seam_newer(test_code == 5'd31),
    .maximum(maximum)
  );

  clock_gate u_cg_window (
    .clk(clk),
    .enable(push),
    .test_enable(scan_en),
    .gclk(window_gclk)
  );

  always_ff @(posedge window_gclk) begin
    energy_row <= {energy_row[4:0], energy};
    flag_row <= {flag_row[3:0], maximum};
  end

  // evaluation of half row (v,h) at step 2v+h+7
  assign evaluate = advance & (step >= 8'd7) & (step <= 8'd70);
  assign half = ~step[0];
  assign eval_code = step[7:1] + 7'd29 - 7'(half);

  always_comb begin
    for (int r = 0; r < 5; r++) begin
      select_value[r] = energy_row[5 - r];
      select_flag[r] = flag_row[4 - r];
    end
  end

  cluster_select #(
    .WIDTH(4)
  ) u_cluster_select (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .advance(advance),
    .flush(flush),
    .evaluate(evaluate),
    .half(half),
    .row_code(eval_code),
    .window_value(select_value),
    .window_flag(select_flag),
    .found_valid(found_valid),
    .found_phi(found_phi),
    .found_slot(found_slot),
    .found_theta(found_theta),
    .found_total(found_total),
    .found_centre(found_centre),
    .found_hits(found_hits)
  );

endmodule
