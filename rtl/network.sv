module network #(
  parameter int MAC_LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                mem_rst_n,
  input  logic                scan_en,
  input  logic                load,
  input  logic [511:0]        obj_data,
  input  logic [3:0]          obj_count,
  input  logic [31:0]         header,
  input  logic [7:0]          overflow_count,
  input  logic [3:0]          cfg_shift,
  output logic [3:0]          w_re,
  output logic [3:0][7:0]     w_addr,
  input  logic [3:0][31:0]    w_rdata,
  output logic                b_re,
  output logic [7:0]          b_addr,
  input  logic [31:0]         b_rdata,
  output logic                record_start,
  output logic [511:0]        record_objects,
  output logic [31:0]         record_header,
  output logic [7:0]          record_overflow,
  output logic [3:0]          record_count,
  output logic signed [15:0]  score,
  output logic                decision,
  output logic                busy
);

  localparam int LANES = MAC_LANES;
  localparam int CYCLES = 4096 / LANES;
  localparam int GROUPS = 64 / LANES;
  localparam int SRAMS_PER_CYCLE = LANES / 4;
  localparam int READ_BITS = $clog2(CYCLES);
  localparam int STEP_BITS = READ_BITS + 1;
  localparam int GROUP_BITS = STEP_BITS - 6;
  localparam int WEIGHT_WORD = 32;
  localparam int OUTPUT_WORD = 48;

  // Step is the index of the input at the weight registers (load + 3 is step 0),
  // so it starts two below zero in the cycle after the load.
  localparam logic [STEP_BITS-1:0] STEP_START = STEP_BITS'(-2);
  localparam logic [STEP_BITS-1:0] STEP_LAST = STEP_BITS'(CYCLES + LANES + 17);

  logic [STEP_BITS-1:0]  step;
  logic [GROUP_BITS-1:0] group;
  logic [5:0]            phase;
  logic                  output_group;
  logic                  bias_group;
  logic                  first_group;
  logic                  last_group;

  logic [READ_BITS-1:0]  read_count;
  logic [1:0]            fetch_bank;
  logic                  fetch_on;
  logic                  product_on;
  logic                  acc_on;
  logic                  first;
  logic                  last;

  logic                  bias_read;
  logic                  weight_word_read;
  logic                  output_word_read;
  logic                  bias_shift;
  logic                  capture;
  logic                  act_shift;
  logic                  output_window;
  logic                  sum_init;
  logic                  sum_add;
  logic                  score_load;
  logic                  decision_load;

  logic [511:0]          relative;
  logic [511:0]          objects_q;
  logic signed [8:0]     inputs [64];
  logic signed [8:0]     x_q;
  logic [7:0]            lane_weight [LANES];
  logic [15:0]           lane_bias [LANES + 2];
  logic [7:0]            lane_act [LANES + 1];

  logic [1:0]            output_byte;
  logic signed [7:0]     output_weight;
  logic signed [15:0]    output_product;
  logic signed [23:0]    output_sum;
  logic signed [15:0]    saturated;
  logic signed [15:0]    threshold;

  logic                  buffer_clk;
  logic                  weight_clk;
  logic                  product_clk;
  logic                  acc_clk;
  logic                  bias_clk;
  logic                  act_clk;
  logic                  output_clk;
  logic                  sum_clk;

  // network phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (load) begin
      busy <= 1'b1;
      step <= STEP_START;
    end else if (busy) begin
      busy <= step != STEP_LAST;
      step <= step + 1'b1;
    end
  end

  assign group = step[STEP_BITS-1:6];
  assign phase = step[5:0];
  assign first_group = busy && group == '0;
  assign bias_group = busy && group < GROUP_BITS'(GROUPS);
  assign output_group = busy && group != '0 && group <= GROUP_BITS'(GROUPS);
  assign last_group = busy && group == GROUP_BITS'(GROUPS);

  // input buffer with relative angles
  always_comb begin
    relative = obj_data;
    for (int k = 1; k < 8; k++) begin
      if (4'(k) < obj_count) begin
        relative[64 * k +: 8] = obj_data[64 * k +: 8] - obj_data[7:0];
        relative[64 * k + 8 +: 8] = 8'($signed(obj_data[64 * k + 8 +: 5] - obj_data[12:8]));
      end else begin
        relative[64 * k +: 16] = 16'd0;
      end
    end
  end

  clock_gate u_cg_buffer (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gclk(buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    objects_q <= relative;
    record_header <= header;
    record_overflow <= overflow_count;
    record_count <= obj_count;
  end

  assign record_objects = objects_q;

  // angles sign-extended, energies zero-extended
  for (genvar i = 0; i < 64; i++) begin : g_input
    if (i % 8 < 2) begin : g_angle
      assign inputs[i] = 9'($signed(objects_q[8 * i +: 8]));
    end else begin : g_energy
      assign inputs[i] = $signed({1'b0, objects_q[8 * i +: 8]});
    end
  end

  // weight reads
  function automatic logic [3:0] weight_srams(input logic [READ_BITS-1:0] index);
    logic [3:0] lanes;
    lanes = 4'((1 << SRAMS_PER_CYCLE) - 1);
    weight_srams = lanes << (32'(index >> 8) * SRAMS_PER_CYCLE);
  endfunction

  // SRAM inputs reset synchronously, see the specification on resets
  always_ff @(posedge clk) begin
    if (!mem_rst_n) begin
      read_count <= '0;
      w_re <= '0;
    end else if (load) begin
      read_count <= '0;
      w_re <= weight_srams('0);
    end else if (w_re != '0) begin
      read_count <= read_count + 1'b1;
      if (read_count == READ_BITS'(CYCLES - 1)) begin
        w_re <= '0;
      end else begin
        w_re <= weight_srams(read_count + 1'b1);
      end
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_addr
    assign w_addr[s] = read_count[7:0];
  end

  // weight and input registers
  assign fetch_on = busy && step < STEP_BITS'(CYCLES);
  assign fetch_bank = 2'(step >> 8) & 2'(CYCLES / 256 - 1);

  for (genvar j = 0; j < LANES; j++) begin : g_weight
    assign lane_weight[j] = w_rdata[32'(fetch_bank) * SRAMS_PER_CYCLE + j / 4][8 * (j % 4) +: 8];
  end

  clock_gate u_cg_weight (
    .clk(clk),
    .enable(fetch_on),
    .test_enable(scan_en),
    .gclk(weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    x_q <= inputs[phase];
  end

  // multiply and accumulate stages
  // first and last accumulate of a group, decoded a cycle early
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_on <= 1'b0;
      acc_on <= 1'b0;
      first <= 1'b0;
      last <= 1'b0;
    end else begin
      product_on <= fetch_on;
      acc_on <= product_on;
      first <= phase == 6'd1;
      last <= phase == 6'd0;
    end
  end

  clock_gate u_cg_product (
    .clk(clk),
    .enable(product_on),
    .test_enable(scan_en),
    .gclk(product_clk)
  );

  clock_gate u_cg_acc (
    .clk(clk),
    .enable(acc_on),
    .test_enable(scan_en),
    .gclk(acc_clk)
  );

  // bias sram schedule, read in the cycle after the decode
  assign weight_word_read = output_group && phase[1:0] == 2'd0 && phase < 6'(LANES);
  assign bias_read = bias_group && phase >= 6'(LANES) && phase < 6'(LANES + LANES / 2);
  assign output_word_read = (first_group && phase == 6'(LANES + LANES / 2)) || (last_group && phase == 6'(LANES));

  always_ff @(posedge clk) begin
    if (!mem_rst_n) begin
      b_re <= 1'b0;
      b_addr <= '0;
    end else begin
      b_re <= bias_read || weight_word_read || output_word_read;
      if (bias_read) begin
        b_addr <= 8'(32'(group) * (LANES / 2) + 32'(phase) - LANES);
      end else if (weight_word_read) begin
        b_addr <= 8'(WEIGHT_WORD + (32'(group) - 1) * (LANES / 4) + 32'(phase) / 4);
      end else begin
        b_addr <= 8'(OUTPUT_WORD);
      end
    end
  end

  // users of the bias sram data, three cycles after each decode
  assign bias_shift = bias_group && phase >= 6'(LANES + 3) && phase < 6'(LANES + LANES / 2 + 3);
  assign capture = output_group && phase == 6'd2;
  assign output_window = output_group && phase >= 6'd3 && phase <= 6'(LANES + 3);
  assign act_shift = output_group && phase >= 6'd4 && phase <= 6'(LANES + 3);
  assign sum_add = output_group && phase >= 6'd5 && phase <= 6'(LANES + 4);
  assign sum_init = first_group && phase == 6'(LANES + LANES / 2 + 3);
  assign score_load = last_group && phase == 6'(LANES + 5);
  assign decision_load = last_group && phase == 6'(LANES + 6);

  clock_gate u_cg_bias (
    .clk(clk),
    .enable(bias_shift),
    .test_enable(scan_en),
    .gclk(bias_clk)
  );

  clock_gate u_cg_act (
    .clk(clk),
    .enable(capture || act_shift),
    .test_enable(scan_en),
    .gclk(act_clk)
  );

  // lanes
  assign lane_bias[LANES] = b_rdata[15:0];
  assign lane_bias[LANES + 1] = b_rdata[31:16];
  assign lane_act[LANES] = 8'd0;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    mac_lane u_mac_lane (
      .weight_clk(weight_clk),
      .product_clk(product_clk),
      .acc_clk(acc_clk),
      .bias_clk(bias_clk),
      .act_clk(act_clk),
      .weight_in(lane_weight[j]),
      .x(x_q),
      .first(first),
      .last(last),
      .bias_in(lane_bias[j + 2]),
      .shift(cfg_shift),
      .capture(capture),
      .act_in(lane_act[j + 1]),
      .bias_out(lane_bias[j]),
      .act_out(lane_act[j])
    );
  end

  // output node
  assign output_byte = phase[1:0] + 2'd1;

  clock_gate u_cg_output (
    .clk(clk),
    .enable(output_window),
    .test_enable(scan_en),
    .gclk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_weight <= b_rdata[8 * output_byte +: 8];
    output_product <= $signed({1'b0, lane_act[0]}) * output_weight;
  end

  clock_gate u_cg_sum (
    .clk(clk),
    .enable(sum_init || sum_add),
    .test_enable(scan_en),
    .gclk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (sum_init) begin
      output_sum <= 24'($signed(b_rdata[15:0]));
    end else begin
      output_sum <= output_sum + 24'(output_product);
    end
  end

  // score and decision
  always_comb begin
    if (output_sum > 24'sd32767) begin
      saturated = 16'sh7fff;
    end else if (output_sum < -24'sd32768) begin
      saturated = 16'sh8000;
    end else begin
      saturated = output_sum[15:0];
    end
  end

  assign threshold = b_rdata[31:16];

  always_ff @(posedge clk) begin
    if (score_load) begin
      score <= saturated;
    end
    if (decision_load) begin
      decision <= score >= threshold;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_start <= 1'b0;
    end else begin
      record_start <= last_group && phase == 6'(LANES + 7);
    end
  end

endmodule
