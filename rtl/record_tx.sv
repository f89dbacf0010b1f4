module record_tx (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               out_rst_n,
  input  logic               scan_en,
  input  logic               record_start,
  input  logic [511:0]       record_objects,
  input  logic [31:0]        record_header,
  input  logic [7:0]         record_overflow,
  input  logic [3:0]         record_count,
  input  logic signed [15:0] score,
  input  logic               decision,
  output logic [63:0]        rec_data,
  output logic               rec_valid,
  output logic               rec_start,
  output logic               rec_end,
  output logic               record_sent
);

  logic [3:0]  beat;
  logic        more;
  logic [63:0] first_beat;
  logic [63:0] next_data;
  logic        data_clk;

  assign first_beat = {3'b000, record_overflow, record_count, decision, score, record_header};
  assign more = rec_valid && beat != 4'd8;

  // beat 1 + k carries object k
  always_comb begin
    if (record_start) begin
      next_data = first_beat;
    end else if (more) begin
      next_data = record_objects[64 * beat[2:0] +: 64];
    end else begin
      next_data = 64'd0;
    end
  end

  clock_gate u_cg_data (
    .clk(clk),
    .enable(record_start || rec_valid || !out_rst_n),
    .test_enable(scan_en),
    .gclk(data_clk)
  );

  // Only rec_valid clears asynchronously on a core reset. The beat on the other lines then never changes
  // between clock edges, so a merger that still sees rec_valid high sees the whole beat.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else if (!out_rst_n) begin
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= record_start || more;
    end
  end

  always_ff @(posedge data_clk) begin
    if (!out_rst_n) begin
      rec_data <= '0;
    end else begin
      rec_data <= next_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_rst_n) begin
      beat <= '0;
      rec_start <= 1'b0;
      rec_end <= 1'b0;
    end else begin
      rec_start <= record_start;
      rec_end <= !record_start && more && beat == 4'd7;
      if (record_start) begin
        beat <= '0;
      end else if (more) begin
        beat <= beat + 1'b1;
      end
    end
  end

  assign record_sent = rec_end;

endmodule
