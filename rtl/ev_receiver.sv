module ev_receiver #(
  parameter int MAC_LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [63:0] ev_data,
  input  logic        ev_valid,
  input  logic        ev_start,
  input  logic        ev_end,
  input  logic        cfg_stop,
  output logic        beat_valid,
  output logic [7:0]  beat_index,
  output logic [63:0] beat_data,
  output logic        evt_start,
  output logic        evt_end,
  output logic        evt_abort,
  output logic [31:0] header,
  output logic        busy,
  output logic        drop_pulse,
  output logic [3:0]  error_pulse
);

  localparam int GAP = 128;
  localparam int INTERVAL = 4096 / MAC_LANES + 64;
  localparam int SPACING_WIDTH = $clog2(INTERVAL + 1);
  localparam logic [7:0] LAST_INDEX = 8'd136;

  localparam int FRAMING = 0;
  localparam int SPACING_GAP = 1;
  localparam int SPACING_INTERVAL = 2;
  localparam int STOPPED = 3;

  typedef enum logic [1:0] {
    IDLE,
    RECEIVE,
    SKIP
  } state_t;

  logic [63:0] in_data;
  logic        in_valid;
  logic        in_start;
  logic        in_end;

  state_t      state;
  state_t      next_state;
  logic        end_seen;
  logic [SPACING_WIDTH-1:0] since_end;
  logic        gap_short;
  logic        interval_short;
  logic        last_beat;

  logic        emit;
  logic        emit_start;
  logic        emit_end;
  logic        abort;
  logic        drop;
  logic [3:0]  errors;

  logic        beat_gclk;
  logic        header_gclk;

  // west input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_start <= 1'b0;
      in_end <= 1'b0;
    end else begin
      in_valid <= ev_valid;
      in_start <= ev_start;
      in_end <= ev_end;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= ev_data;
  end

  // spacing from the last accepted end marker
  assign gap_short = end_seen & (since_end < SPACING_WIDTH'(GAP));
  assign interval_short = end_seen & (since_end < SPACING_WIDTH'(INTERVAL));

  // beat_index holds the last beat passed on
  assign last_beat = (beat_index == LAST_INDEX - 8'd1);

  // framing
  always_comb begin
    next_state = state;
    emit = 1'b0;
    emit_start = 1'b0;
    emit_end = 1'b0;
    abort = 1'b0;
    drop = 1'b0;
    errors = 4'b0000;
    if (in_valid) begin
      case (state)
        IDLE: begin
          if (!in_start) begin
            errors[FRAMING] = 1'b1;
          end else if (cfg_stop) begin
            drop = 1'b1;
            errors[STOPPED] = 1'b1;
            next_state = in_end ? IDLE : SKIP;
          end else if (gap_short) begin
            drop = 1'b1;
            errors[SPACING_GAP] = 1'b1;
            next_state = in_end ? IDLE : SKIP;
          end else if (in_end) begin
            drop = 1'b1;
            errors[FRAMING] = 1'b1;
          end else begin
            emit = 1'b1;
            emit_start = 1'b1;
            next_state = RECEIVE;
          end
        end
        RECEIVE: begin
          if (in_start) begin
            abort = 1'b1;
            drop = 1'b1;
            errors[FRAMING] = 1'b1;
            next_state = in_end ? IDLE : SKIP;
          end else if (in_end) begin
            next_state = IDLE;
            if (!last_beat) begin
              abort = 1'b1;
              drop = 1'b1;
              errors[FRAMING] = 1'b1;
            end else if (interval_short) begin
              abort = 1'b1;
              drop = 1'b1;
              errors[SPACING_INTERVAL] = 1'b1;
            end else begin
              emit = 1'b1;
              emit_end = 1'b1;
            end
          end else if (last_beat) begin
            abort = 1'b1;
            drop = 1'b1;
            errors[FRAMING] = 1'b1;
            next_state = SKIP;
          end else begin
            emit = 1'b1;
          end
        end
        default: begin
          if (in_end) begin
            next_state = IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      beat_valid <= 1'b0;
      beat_index <= 8'd0;
      evt_start <= 1'b0;
      evt_end <= 1'b0;
      evt_abort <= 1'b0;
      drop_pulse <= 1'b0;
      error_pulse <= 4'b0000;
    end else begin
      state <= next_state;
      beat_valid <= emit;
      evt_start <= emit_start;
      evt_end <= emit_end;
      evt_abort <= abort;
      drop_pulse <= drop;
      error_pulse <= errors;
      if (emit_start) begin
        beat_index <= 8'd0;
      end else if (emit) begin
        beat_index <= beat_index + 8'd1;
      end
    end
  end

  assign busy = (state == RECEIVE);

  // spacing counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_seen <= 1'b0;
      since_end <= '0;
    end else if (emit_end) begin
      end_seen <= 1'b1;
      since_end <= SPACING_WIDTH'(1);
    end else if (since_end != SPACING_WIDTH'(INTERVAL)) begin
      since_end <= since_end + SPACING_WIDTH'(1);
    end
  end

  // beat data
  clock_gate u_cg_beat (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gclk(beat_gclk)
  );

  always_ff @(posedge beat_gclk) begin
    beat_data <= in_data;
  end

  // header
  clock_gate u_cg_header (
    .clk(clk),
    .enable(evt_start),
    .test_enable(scan_en),
    .gclk(header_gclk)
  );

  always_ff @(posedge header_gclk or negedge rst_n) begin
    if (!rst_n) begin
      header <= 32'd0;
    end else begin
      header <= beat_data[31:0];
    end
  end

endmodule
