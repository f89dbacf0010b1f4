module max_test #(
  parameter int WIDTH = 8
) (
  input  logic [15:0][WIDTH-1:0] older_row,
  input  logic [15:0][WIDTH-1:0] centre_row,
  input  logic [15:0][WIDTH-1:0] newer_row,
  input  logic [WIDTH-1:0]       threshold,
  input  logic                   seam_older,
  input  logic                   seam_newer,
  output logic [15:0]            maximum
);

  // ties: the lower index wins, which is the older row except across the phi seam
  always_comb begin
    for (int t = 0; t < 16; t++) begin
      logic [WIDTH-1:0] centre;
      logic             beats_all;
      centre = centre_row[t];
      beats_all = (centre != '0) & (centre >= threshold);
      for (int e = -1; e <= 1; e++) begin
        if (t + e >= 0 && t + e <= 15) begin
          if (seam_older) begin
            beats_all = beats_all & (centre >= older_row[(t + e + 16) % 16]);
          end else begin
            beats_all = beats_all & (centre > older_row[(t + e + 16) % 16]);
          end
          if (seam_newer) begin
            beats_all = beats_all & (centre > newer_row[(t + e + 16) % 16]);
          end else begin
            beats_all = beats_all & (centre >= newer_row[(t + e + 16) % 16]);
          end
        end
      end
      if (t > 0) begin
        beats_all = beats_all & (centre > centre_row[(t + 15) % 16]);
      end
      if (t < 15) begin
        beats_all = beats_all & (centre >= centre_row[(t + 1) % 16]);
      end
      maximum[t] = beats_all;
    end
  end

endmodule
