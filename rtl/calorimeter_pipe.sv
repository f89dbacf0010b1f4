module calorimeter_pipe (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   advance,
  input  logic                   flush,
  input  logic [7:0]             step,
  input  logic [63:0]            beat_data,
  input  logic [7:0]             cfg_thr_em,
  input  logic [7:0]             cfg_thr_had,
  output logic                   found_valid,
  output logic                   found_hadronic,
  output logic [4:0]             found_phi,
  output logic [2:0]             found_slot,
  output logic [2:0][3:0]        found_theta,
  output logic [2:0][11:0]       found_total,
  output logic [2:0][7:0]        found_centre,
  output logic [2:0][3:0]        found_hits
);

  logic [63:0]            low_half;
  logic [63:0]            high_half;
  logic [15:0][7:0]       arrived_row;
  logic [4:0][15:0][7:0]  delay_row;
  logic [4:0][15:0][7:0]  wrap_row;
  logic [8:0][15:0][7:0]  window_row;
  logic [7:0][15:0]       flag_row;
  logic [15:0]            stored_flag;
  logic [15:0][7:0]       push_row;
  logic [15:0]            push_flag;
  logic [15:0]            maximum;

  logic                   beat_step;
  logic                   push;
  logic                   delay_shift;
  logic                   wrap_shift;
  logic                   from_wrap;
  logic                   from_arrival;
  logic                   inject_flag;
  logic                   store_flag;
  logic                   early_layer;
  logic [4:0]             test_code;
  logic [7:0]             threshold;
  logic                   evaluate;
  logic                   evaluate_em;
  logic                   half;
  logic [6:0]             eval_code;
  logic [4:0][15:0][7:0]  select_value;
  logic [4:0][15:0]       select_flag;

  logic                   low_gclk;
  logic                   high_gclk;
  logic                   delay_gclk;
  logic                   wrap_gclk;
  logic                   window_gclk;
  logic                   stored_gclk;

  // rows are pushed at even steps: EM row n at 2n+2, EM rows 0..4 again at 66..74,
  // hadronic row m at 76+2m through the delay line, hadronic rows 0..4 again at 140..148
  assign beat_step = advance & (step < 8'd128);
  assign push = advance & ~step[0] & (step >= 8'd2) & (step <= 8'd150);
  assign from_arrival = (step <= 8'd64);
  assign from_wrap = ((step >= 8'd66) & (step <= 8'd74)) | ((step >= 8'd140) & (step <= 8'd148));
  assign delay_shift = advance & ~step[0] & (step >= 8'd66) & (step <= 8'd138);
  assign wrap_shift = push & (((step >= 8'd2) & (step <= 8'd10)) | ((step >= 8'd66) & (step <= 8'd84)) | from_wrap);
  assign inject_flag = (step == 8'd76) | (step == 8'd150);
  assign store_flag = push & ((step == 8'd12) | (step == 8'd86));

  // half rows as they arrive
  clock_gate u_cg_low (
    .clk(clk),
    .enable(beat_step & ~step[0]),
    .test_enable(scan_en),
    .gclk(low_gclk)
  );

  clock_gate u_cg_high (
    .clk(clk),
    .enable(beat_step & step[0]),
    .test_enable(scan_en),
    .gclk(high_gclk)
  );

  always_ff @(posedge low_gclk) begin
    low_half <= beat_data;
  end

  always_ff @(posedge high_gclk) begin
    high_half <= beat_data;
  end

  assign arrived_row = {high_half, low_half};

  // hadronic delay line
  clock_gate u_cg_delay (
    .clk(clk),
    .enable(delay_shift),
    .test_enable(scan_en),
    .gclk(delay_gclk)
  );

  always_ff @(posedge delay_gclk) begin
    delay_row <= {delay_row[3:0], arrived_row};
  end

  always_comb begin
    if (from_arrival) begin
      push_row = arrived_row;
    end else if (from_wrap) begin
      push_row = wrap_row[4];
    end else begin
      push_row = delay_row[4];
    end
  end

  // first five rows of each layer for the phi wrap
  clock_gate u_cg_wrap (
    .clk(clk),
    .enable(wrap_shift),
    .test_enable(scan_en),
    .gclk(wrap_gclk)
  );

  always_ff @(posedge wrap_gclk) begin
    wrap_row <= {wrap_row[3:0], push_row};
  end

  // local maxima of the row before the pushed one
  assign early_layer = (step <= 8'd74);
  assign threshold = early_layer ? cfg_thr_em : cfg_thr_had;
  assign test_code = early_layer ? 5'(step[5:1] + 5'd30) : 5'(step[5:1] - 5'd7);

  max_test #(
    .WIDTH(8)
  ) u_max_test (
    .older_row(window_row[1]),
    .centre_row(window_row[0]),
    .newer_row(push_row),
    .threshold(threshold),
    .seam_older(test_code == 5'd0),
    .seam_newer(test_code == 5'd31),
    .maximum(maximum)
  );

  // the maxima of row 4 cannot be found again at the wrap, so they are kept
  clock_gate u_cg_stored (
    .clk(clk),
    .enable(store_flag),
    .test_enable(scan_en),
    .gclk(stored_gclk)
  );

  always_ff @(posedge stored_gclk) begin
    stored_flag <= maximum;
  end

  assign push_flag = inject_flag ? stored_flag : maximum;

  // row window
  clock_gate u_cg_window (
    .clk(clk),
    .enable(push),
    .test_enable(scan_en),
    .gclk(window_gclk)
  );

  always_ff @(posedge window_gclk) begin
    window_row <= {window_row[7:0], push_row};
    flag_row <= {flag_row[6:0], push_flag};
  end

  // evaluation of half row (v,h): EM at step 2v+h+15, hadronic at 2v+h+83
  assign evaluate_em = (step >= 8'd21) & (step <= 8'd84);
  assign evaluate = advance & (evaluate_em | ((step >= 8'd89) & (step <= 8'd152)));
  assign half = ~step[0];
  assign eval_code = evaluate_em ? (step[7:1] + 7'd25 - 7'(half)) : (step[7:1] - 7'd9 - 7'(half));

  always_comb begin
    for (int r = 0; r < 5; r++) begin
      if (evaluate_em) begin
        select_value[r] = window_row[8 - r];
        select_flag[r] = flag_row[7 - r];
      end else begin
        select_value[r] = window_row[5 - r];
        select_flag[r] = flag_row[4 - r];
      end
    end
  end

  cluster_select #(
    .WIDTH(8)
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

  assign found_hadronic = (step >= 8'd88);

endmodule
