module match_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         match_start,
  input  logic [5:0]   cfg_seed_order,
  input  logic [383:0] entry_total,
  input  logic [63:0]  entry_layer,
  input  logic [31:0]  entry_used,
  input  logic [31:0]  entry_valid,
  input  logic [31:0]  window_hit,
  output logic [4:0]   seed_index,
  input  logic [1:0]   seed_layer,
  output logic [31:0]  used_set,
  output logic         obj_valid,
  output logic [4:0]   obj_seed_index,
  output logic [1:0]   obj_seed_layer,
  output logic [2:0]   obj_winner_valid,
  output logic [14:0]  obj_winner_index,
  output logic         match_busy
);

  // The last selection starts in cycle 63 (slot 31). The sorter inserts the
  // object of slot 31 in cycle 74, so the objects are held from cycle 75.
  localparam int LAST_SELECT = 63;
  localparam int LAST_CYCLE = 74;

  logic [6:0]   cycle_count;
  logic         select_first;
  logic         select_second;
  logic         read_cycle;
  logic         compare_cycle;
  logic         loop_first;
  logic         loop_second;

  logic [1:0]   layer_priority [4];
  logic [383:0] valid_total;
  logic [447:0] seed_key;
  logic [27:0]  seed_half_key_next;
  logic [9:0]   seed_half_index_next;
  logic [27:0]  seed_half_key;
  logic [9:0]   seed_half_index;
  logic [4:0]   select_index;
  logic         select_found;
  logic [31:0]  taken;
  logic         select_valid;

  logic [4:0]   step_index;
  logic [1:0]   step_layer;
  logic         step_valid;
  logic         seed_free;
  logic [31:0]  seed_claim;
  logic [2:0]   winner_valid;
  logic [4:0]   winner_index [3];
  logic [31:0]  winner_claim [2];

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else if (match_start) begin
      cycle_count <= 7'd1;
    end else if (cycle_count == 7'(LAST_CYCLE)) begin
      cycle_count <= '0;
    end else if (cycle_count != 7'd0) begin
      cycle_count <= cycle_count + 7'd1;
    end
  end

  assign match_busy = match_start | (cycle_count != 7'd0);
  assign select_first = cycle_count[0] & (cycle_count <= 7'(LAST_SELECT));

  // one step slot every two cycles, stages follow the selection
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_second <= 1'b0;
      read_cycle <= 1'b0;
      compare_cycle <= 1'b0;
      loop_first <= 1'b0;
      loop_second <= 1'b0;
    end else begin
      select_second <= select_first;
      read_cycle <= select_second;
      compare_cycle <= read_cycle;
      loop_first <= compare_cycle;
      loop_second <= loop_first;
    end
  end

  // seed layer priority, first in the order highest
  always_comb begin
    for (int layer = 0; layer < 3; layer++) begin
      if (cfg_seed_order[1:0] == 2'(layer)) begin
        layer_priority[layer] = 2'd3;
      end else if (cfg_seed_order[1:0] != 2'd3 && cfg_seed_order[3:2] == 2'(layer)) begin
        layer_priority[layer] = 2'd2;
      end else if (cfg_seed_order[1:0] != 2'd3 && cfg_seed_order[3:2] != 2'd3 && cfg_seed_order[5:4] == 2'(layer)) begin
        layer_priority[layer] = 2'd1;
      end else begin
        layer_priority[layer] = 2'd0;
      end
    end
    layer_priority[3] = 2'd0;
  end

  // Totals of empty entries are forced to zero, so that no unwritten entry
  // reaches a compare.
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      valid_total[12*i +: 12] = entry_valid[i] ? entry_total[12*i +: 12] : 12'd0;
    end
  end

  // seed selection, first cycle
  // A layer that is not in the order, or an entry that is used or already
  // taken as a seed, gets priority 0 and is never reported as found. The
  // priority lets one selection look past an exhausted layer.
  for (genvar i = 0; i < 32; i++) begin : g_seed_key
    logic [1:0] entry_priority;

    assign entry_priority = (entry_valid[i] & ~entry_used[i] & ~taken[i]) ? layer_priority[entry_layer[2*i +: 2]] : 2'd0;
    assign seed_key[14*i +: 14] = {entry_priority, valid_total[12*i +: 12]};
  end

  best_of_halves #(
    .KEY_WIDTH(14)
  ) u_seed_front (
    .keys(seed_key),
    .half_key(seed_half_key_next),
    .half_index(seed_half_index_next)
  );

  always_ff @(posedge clk) begin
    if (select_first) begin
      seed_half_key <= seed_half_key_next;
      seed_half_index <= seed_half_index_next;
    end
  end

  // seed selection, second cycle
  always_comb begin
    if (seed_half_key[27:14] > seed_half_key[13:0]) begin
      select_index = seed_half_index[9:5];
      select_found = seed_half_key[27:26] != 2'd0;
    end else begin
      select_index = seed_half_index[4:0];
      select_found = seed_half_key[13:12] != 2'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= '0;
      seed_index <= '0;
      select_valid <= 1'b0;
    end else if (match_start) begin
      taken <= '0;
      select_valid <= 1'b0;
    end else if (select_second) begin
      seed_index <= select_index;
      select_valid <= select_found;
      for (int i = 0; i < 32; i++) begin
        if (select_found && select_index == 5'(i)) begin
          taken[i] <= 1'b1;
        end
      end
    end
  end

  // seed read and window compare
  // The register file reads port 0 in read_cycle and compares in
  // compare_cycle. The step registers are loaded with the window vector.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_index <= '0;
      step_layer <= '0;
      step_valid <= 1'b0;
    end else if (match_start) begin
      step_valid <= 1'b0;
    end else if (compare_cycle) begin
      step_index <= seed_index;
      step_layer <= seed_layer;
      step_valid <= select_valid;
    end
  end

  // candidate loop, first cycle: masks and the front of each layer's tree
  for (genvar layer = 0; layer < 3; layer++) begin : g_layer
    logic [415:0] candidate_key;
    logic [25:0]  half_key_next;
    logic [9:0]   half_index_next;
    logic [25:0]  half_key;
    logic [9:0]   half_index;

    // chamber clusters stay candidates after a claim
    for (genvar i = 0; i < 32; i++) begin : g_candidate
      logic candidate;

      assign candidate = window_hit[i] & entry_valid[i] & (entry_layer[2*i +: 2] == 2'(layer)) & (step_layer != 2'(layer)) & (~entry_used[i] | (layer == 2));
      assign candidate_key[13*i +: 13] = {candidate, valid_total[12*i +: 12]};
    end

    best_of_halves #(
      .KEY_WIDTH(13)
    ) u_front (
      .keys(candidate_key),
      .half_key(half_key_next),
      .half_index(half_index_next)
    );

    always_ff @(posedge clk) begin
      if (loop_first) begin
        half_key <= half_key_next;
        half_index <= half_index_next;
      end
    end

    // second cycle: final pair
    always_comb begin
      if (half_key[25:13] > half_key[12:0]) begin
        winner_index[layer] = half_index[9:5];
        winner_valid[layer] = half_key[25];
      end else begin
        winner_index[layer] = half_index[4:0];
        winner_valid[layer] = half_key[12];
      end
    end
  end

  // A seed taken ahead of a layer change may have been claimed by a step
  // still in the loop. It is dropped here and its slot stays empty.
  assign seed_free = step_valid & ~entry_used[step_index];

  // used-flag update
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      seed_claim[i] = step_index == 5'(i);
      winner_claim[0][i] = winner_valid[0] & (winner_index[0] == 5'(i));
      winner_claim[1][i] = winner_valid[1] & (winner_index[1] == 5'(i));
    end
  end

  assign used_set = (loop_second & seed_free) ? (seed_claim | winner_claim[0] | winner_claim[1]) : 32'd0;

  // object out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      obj_valid <= 1'b0;
    end else begin
      obj_valid <= loop_second & seed_free;
    end
  end

  always_ff @(posedge clk) begin
    if (loop_second) begin
      obj_seed_index <= step_index;
      obj_seed_layer <= step_layer;
      obj_winner_valid <= winner_valid;
      obj_winner_index <= {winner_index[2], winner_index[1], winner_index[0]};
    end
  end

endmodule
