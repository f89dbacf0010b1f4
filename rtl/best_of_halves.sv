module best_of_halves #(
  parameter int KEY_WIDTH = 13
) (
  input  logic [32*KEY_WIDTH-1:0] keys,
  output logic [2*KEY_WIDTH-1:0]  half_key,
  output logic [9:0]              half_index
);

  logic [8*KEY_WIDTH-1:0] group_key;
  logic [39:0]            group_index;

  // groups of four entries
  for (genvar g = 0; g < 8; g++) begin : g_group
    logic [19:0] entry_index;

    for (genvar n = 0; n < 4; n++) begin : g_index
      assign entry_index[n*5 +: 5] = 5'(4*g + n);
    end

    best_of_four #(
      .KEY_WIDTH(KEY_WIDTH)
    ) u_best (
      .keys(keys[4*g*KEY_WIDTH +: 4*KEY_WIDTH]),
      .indices(entry_index),
      .best_key(group_key[g*KEY_WIDTH +: KEY_WIDTH]),
      .best_index(group_index[g*5 +: 5])
    );
  end

  // best of entries 0 to 15 and of 16 to 31
  for (genvar h = 0; h < 2; h++) begin : g_half
    best_of_four #(
      .KEY_WIDTH(KEY_WIDTH)
    ) u_best (
      .keys(group_key[4*h*KEY_WIDTH +: 4*KEY_WIDTH]),
      .indices(group_index[20*h +: 20]),
      .best_key(half_key[h*KEY_WIDTH +: KEY_WIDTH]),
      .best_index(half_index[h*5 +: 5])
    );
  end

endmodule
