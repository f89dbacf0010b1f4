module object_sorter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         match_start,
  input  logic [2:0]   cfg_sort_key,
  input  logic         object_valid,
  input  logic [63:0]  object_data,
  output logic [511:0] obj_data,
  output logic [3:0]   obj_count
);

  logic [63:0] place [8];
  logic [7:0]  new_key;
  logic [7:0]  keep;
  logic [7:0]  place_enable;

  assign new_key = object_data[8*cfg_sort_key +: 8];

  // A place keeps its object when that key is not below the new one, so a
  // new object goes behind equal keys. The kept places form a prefix.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      keep[k] = (4'(k) < obj_count) & (place[k][8*cfg_sort_key +: 8] >= new_key);
      place_enable[k] = match_start | (object_valid & ~keep[k] & (4'(k) <= obj_count));
    end
  end

  // places, each its own gated group
  for (genvar k = 0; k < 8; k++) begin : g_place
    logic        place_gclk;
    logic [63:0] stored;

    clock_gate u_cg_place (
      .clk(clk),
      .enable(place_enable[k]),
      .test_enable(scan_en),
      .gclk(place_gclk)
    );

    if (k == 0) begin : g_head
      always_ff @(posedge place_gclk) begin
        if (match_start) begin
          stored <= '0;
        end else begin
          stored <= object_data;
        end
      end
    end else begin : g_tail
      always_ff @(posedge place_gclk) begin
        if (match_start) begin
          stored <= '0;
        end else if (keep[k-1]) begin
          stored <= object_data;
        end else begin
          stored <= place[k-1];
        end
      end
    end

    assign place[k] = stored;
    assign obj_data[64*k +: 64] = stored;
  end

  // count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      obj_count <= '0;
    end else if (match_start) begin
      obj_count <= '0;
    end else if (object_valid && obj_count != 4'd8) begin
      obj_count <= obj_count + 4'd1;
    end
  end

endmodule
