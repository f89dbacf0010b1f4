module event_timer (
  input  logic clk,
  input  logic rst_n,
  input  logic evt_end,
  output logic match_start,
  output logic load,
  output logic busy
);

  localparam int END_CYCLE = 2;
  localparam int T_MATCH = 40;
  localparam int T_LOAD = 120;

  logic [6:0] cycle;

  // cycle holds the event cycle number while busy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= '0;
      busy <= 1'b0;
      match_start <= 1'b0;
      load <= 1'b0;
    end else begin
      match_start <= busy && cycle == 7'(T_MATCH - 1);
      load <= busy && cycle == 7'(T_LOAD - 1);
      if (evt_end) begin
        cycle <= 7'(END_CYCLE + 1);
        busy <= 1'b1;
      end else if (busy) begin
        cycle <= cycle + 1'b1;
        busy <= !load;
      end
    end
  end

endmodule
