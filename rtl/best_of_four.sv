module best_of_four #(
  parameter int KEY_WIDTH = 13
) (
  input  logic [4*KEY_WIDTH-1:0] keys,
  input  logic [19:0]            indices,
  output logic [KEY_WIDTH-1:0]   best_key,
  output logic [4:0]             best_index
);

  logic [KEY_WIDTH-1:0] key [4];
  logic [4:0]           index [4];
  logic                 ge01;
  logic                 ge02;
  logic                 ge03;
  logic                 ge12;
  logic                 ge13;
  logic                 ge23;
  logic [3:0]           wins;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      key[n] = keys[n*KEY_WIDTH +: KEY_WIDTH];
      index[n] = indices[n*5 +: 5];
    end
  end

  // all six compares side by side, lower position wins a tie
  assign ge01 = key[0] >= key[1];
  assign ge02 = key[0] >= key[2];
  assign ge03 = key[0] >= key[3];
  assign ge12 = key[1] >= key[2];
  assign ge13 = key[1] >= key[3];
  assign ge23 = key[2] >= key[3];

  assign wins[0] = ge01 & ge02 & ge03;
  assign wins[1] = ~ge01 & ge12 & ge13;
  assign wins[2] = ~ge02 & ~ge12 & ge23;
  assign wins[3] = ~ge03 & ~ge13 & ~ge23;

  // one-hot select
  always_comb begin
    best_key = '0;
    best_index = '0;
    for (int n = 0; n < 4; n++) begin
      best_key = best_key | ({KEY_WIDTH{wins[n]}} & key[n]);
      best_index = best_index | ({5{wins[n]}} & index[n]);
    end
  end

endmodule
