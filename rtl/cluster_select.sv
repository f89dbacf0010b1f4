module cluster_select #(
  parameter int WIDTH = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         advance,
  input  logic                         flush,
  input  logic                         evaluate,
  input  logic                         half,
  input  logic [6:0]                   row_code,
  input  logic [4:0][15:0][WIDTH-1:0]  window_value,
  input  logic [4:0][15:0]             window_flag,
  output logic                         found_valid,
  output logic [4:0]                   found_phi,
  output logic [2:0]                   found_slot,
  output logic [2:0][3:0]              found_theta,
  output logic [2:0][WIDTH+3:0]        found_total,
  output logic [2:0][WIDTH-1:0]        found_centre,
  output logic [2:0][3:0]              found_hits
);

  localparam int SUM_WIDTH = WIDTH + 4;
  localparam int COLUMN_WIDTH = WIDTH + 2;

  logic [4:0][11:0][WIDTH-1:0] value;
  logic [4:0][11:0]            flag;
  logic [4:0]                  older_wins;
  logic [7:0]                  kept;
  logic [9:0][COLUMN_WIDTH-1:0] column_sum;
  logic [9:0][1:0]             column_hits;

  logic                        merge_valid;
  logic                        merge_half;
  logic [4:0]                  merge_phi;
  logic [7:0]                  merge_kept;
  logic [9:0][COLUMN_WIDTH-1:0] merge_column_sum;
  logic [9:0][1:0]             merge_column_hits;
  logic [7:0][WIDTH-1:0]       merge_centre;

  logic [7:0][SUM_WIDTH-1:0]   total;
  logic [7:0][3:0]             hits;
  logic [2:0][7:0]             pick;

  logic                        merge_gclk;
  logic                        found_gclk;

  // columns 8h-2 .. 8h+9 of the five rows
  always_comb begin
    for (int r = 0; r < 5; r++) begin
      for (int c = 0; c < 12; c++) begin
        value[r][c] = '0;
        flag[r][c] = 1'b0;
        if (!half && c >= 2) begin
          value[r][c] = window_value[r][(c + 14) % 16];
          flag[r][c] = window_flag[r][(c + 14) % 16];
        end
        if (half && c <= 9) begin
          value[r][c] = window_value[r][(c + 6) % 16];
          flag[r][c] = window_flag[r][(c + 6) % 16];
        end
      end
    end
  end

  // a row across the phi seam from the centre row has the reverse index order
  always_comb begin
    for (int r = 0; r < 5; r++) begin
      logic [6:0] other;
      logic       crossed;
      other = row_code + 7'(r) - 7'd2;
      crossed = ((other >> 5) != (row_code >> 5));
      older_wins[r] = (r < 2) ^ crossed;
    end
  end

  // merge of maxima within two positions
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic suppressed;
      suppressed = 1'b0;
      for (int r = 0; r < 5; r++) begin
        for (int e = -2; e <= 2; e++) begin
          if (r == 0 || r == 4 || e == -2 || e == 2) begin
            logic [WIDTH-1:0] other_value;
            logic             ring_wins;
            other_value = value[r][i + 2 + e];
            if (r == 2) begin
              ring_wins = (e < 0) ? (other_value >= value[2][i + 2]) : (other_value > value[2][i + 2]);
            end else begin
              ring_wins = older_wins[r] ? (other_value >= value[2][i + 2]) : (other_value > value[2][i + 2]);
            end
            suppressed = suppressed | (flag[r][i + 2 + e] & ring_wins);
          end
        end
      end
      kept[i] = flag[2][i + 2] & ~suppressed;
    end
  end

  // column sums of the three middle rows
  always_comb begin
    for (int k = 0; k < 10; k++) begin
      column_sum[k] = COLUMN_WIDTH'(value[1][k + 1]) + COLUMN_WIDTH'(value[2][k + 1]) + COLUMN_WIDTH'(value[3][k + 1]);
      column_hits[k] = 2'(value[1][k + 1] != '0) + 2'(value[2][k + 1] != '0) + 2'(value[3][k + 1] != '0);
    end
  end

  clock_gate u_cg_merge (
    .clk(clk),
    .enable(advance | flush),
    .test_enable(scan_en),
    .gclk(merge_gclk)
  );

  always_ff @(posedge merge_gclk or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= evaluate & ~flush;
    end
  end

  always_ff @(posedge merge_gclk) begin
    merge_half <= half;
    merge_phi <= row_code[4:0];
    merge_kept <= kept;
    merge_column_sum <= column_sum;
    merge_column_hits <= column_hits;
    for (int i = 0; i < 8; i++) begin
      merge_centre[i] <= value[2][i + 2];
    end
  end

  // 3x3 sums
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      total[i] = SUM_WIDTH'(merge_column_sum[i]) + SUM_WIDTH'(merge_column_sum[i + 1]) + SUM_WIDTH'(merge_column_sum[i + 2]);
      hits[i] = 4'(merge_column_hits[i]) + 4'(merge_column_hits[i + 1]) + 4'(merge_column_hits[i + 2]);
    end
  end

  // first three kept positions
  always_comb begin
    logic [7:0] rest;
    rest = merge_kept;
    for (int s = 0; s < 3; s++) begin
      pick[s] = rest & (~rest + 8'd1);
      rest = rest & ~pick[s];
    end
  end

  clock_gate u_cg_found (
    .clk(clk),
    .enable(advance | flush),
    .test_enable(scan_en),
    .gclk(found_gclk)
  );

  always_ff @(posedge found_gclk or negedge rst_n) begin
    if (!rst_n) begin
      found_valid <= 1'b0;
      found_slot <= 3'b000;
    end else begin
      found_valid <= merge_valid & ~flush;
      for (int s = 0; s < 3; s++) begin
        found_slot[s] <= merge_valid & ~flush & (pick[s] != 8'd0);
      end
    end
  end

  always_ff @(posedge found_gclk) begin
    found_phi <= merge_phi;
    for (int s = 0; s < 3; s++) begin
      found_theta[s] <= '0;
      found_total[s] <= '0;
      found_centre[s] <= '0;
      found_hits[s] <= '0;
      for (int i = 0; i < 8; i++) begin
        if (pick[s][i]) begin
          found_theta[s] <= {merge_half, 3'(i)};
          found_total[s] <= total[i];
          found_centre[s] <= merge_centre[i];
          found_hits[s] <= hits[i];
        end
      end
    end
  end

endmodule
