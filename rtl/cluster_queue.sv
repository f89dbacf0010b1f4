module cluster_queue #(
  parameter int WIDTH = 40
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  clear,
  input  logic [1:0]            push_count,
  input  logic [2:0][WIDTH-1:0] push_entry,
  output logic                  head_valid,
  output logic [WIDTH-1:0]      head_entry
);

  localparam int DEPTH = 6;

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH-1:0][WIDTH-1:0] next_entry;
  logic [2:0]                  count;
  logic [2:0]                  kept_count;
  logic [3:0]                  next_count;
  logic                        pop;
  logic                        entry_gclk;

  assign pop = (count != 3'd0);
  assign head_valid = pop;
  assign head_entry = entry[0];
  assign kept_count = count - 3'(pop);
  assign next_count = 4'(kept_count) + 4'(push_count);

  // the head leaves every cycle, new clusters join behind the rest
  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      if (pop && k < DEPTH - 1) begin
        next_entry[k] = entry[(k + 1) % DEPTH];
      end else begin
        next_entry[k] = entry[k];
      end
      for (int i = 0; i < 3; i++) begin
        if (i < 32'(push_count) && k == 32'(kept_count) + i) begin
          next_entry[k] = push_entry[i];
        end
      end
    end
  end

  clock_gate u_cg_entry (
    .clk(clk),
    .enable(pop | (push_count != 2'd0)),
    .test_enable(scan_en),
    .gclk(entry_gclk)
  );

  always_ff @(posedge entry_gclk) begin
    entry <= next_entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 3'd0;
    end else if (clear) begin
      count <= 3'd0;
    end else begin
      count <= next_count[2:0];
    end
  end

  // six entries suffice because kept centres are at least three positions apart
  never_overflows: assert property (@(posedge clk) disable iff (!rst_n) clear || next_count <= 4'(DEPTH));

endmodule
