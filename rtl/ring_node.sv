module ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_notice,
  output logic        reset_seen,
  input  logic        scan_en,
  input  logic        ring_in,
  output logic        ring_out,
  output logic        req,
  output logic        cmd_read,
  output logic [15:0] cmd_address,
  output logic [31:0] cmd_data,
  input  logic        ack,
  input  logic        result_rejected,
  input  logic [31:0] result_data
);

  localparam logic [2:0] OP_NONE = 3'd0;
  localparam logic [2:0] OP_WRITE = 3'd1;
  localparam logic [2:0] OP_READ = 3'd2;
  localparam logic [2:0] OP_STATUS = 3'd3;

  localparam logic [3:0] REPLY_ACCEPTED = 4'h8;
  localparam logic [3:0] REPLY_BUSY = 4'h9;
  localparam logic [3:0] REPLY_CORE_RESET = 4'hA;
  localparam logic [3:0] REPLY_UNDEFINED = 4'hF;

  localparam logic [2:0] STATE_NONE = 3'd0;
  localparam logic [2:0] STATE_PENDING = 3'd1;
  localparam logic [2:0] STATE_DONE = 3'd2;
  localparam logic [2:0] STATE_REJECTED = 3'd3;
  localparam logic [2:0] STATE_FAILED = 3'd4;

  logic [59:0] window;
  logic [5:0]  passing;
  logic        found;
  logic        window_enable;
  logic        window_gclk;

  logic [3:0]  hop;
  logic [2:0]  op;
  logic [15:0] address;
  logic [31:0] data;
  logic [3:0]  hop_out;
  logic [3:0]  reply_out;
  logic [31:0] data_out;
  logic [58:0] frame_out;

  logic        ack_sync;
  logic        core_ready;
  logic        notice_sync;
  logic        notice_delay;
  logic        settled;
  logic        handshake_busy;
  logic        take;
  logic        record;
  logic        record_read;
  logic [2:0]  command_state;
  logic [31:0] readback;
  logic        command_gclk;
  logic        readback_gclk;

  // frame fields
  assign hop = window[58:55];
  assign op = window[54:52];
  assign address = window[47:32];
  assign data = window[31:0];

  assign found = window[59] & (passing == 6'd0);

  // acknowledge crossing
  sync_2ff u_sync_ack (
    .clk(clk),
    .rst_n(rst_n),
    .d(ack),
    .q(ack_sync)
  );

  // core reset notice crossing
  sync_2ff u_sync_reset_notice (
    .clk(clk),
    .rst_n(rst_n),
    .d(reset_notice),
    .q(notice_sync)
  );

  assign core_ready = ~notice_sync;

  // An acknowledge raised before the notice can reach this side one cycle after it, so a
  // pending command is judged one cycle after the notice is seen.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      notice_delay <= 1'b0;
    end else begin
      notice_delay <= notice_sync;
    end
  end

  assign settled = notice_sync & notice_delay;

  assign handshake_busy = req | ack_sync | (command_state == STATE_PENDING);

  // hop and reply
  always_comb begin
    hop_out = hop;
    reply_out = window[51:48];
    data_out = data;
    take = 1'b0;
    if (hop != 4'd0) begin
      hop_out = hop - 4'd1;
    end else begin
      hop_out = 4'd15;
      case (op)
        OP_NONE: begin
          reply_out = REPLY_ACCEPTED;
        end
        OP_WRITE, OP_READ: begin
          if (!core_ready) begin
            reply_out = REPLY_CORE_RESET;
          end else if (handshake_busy) begin
            reply_out = REPLY_BUSY;
          end else begin
            reply_out = REPLY_ACCEPTED;
            take = found;
          end
        end
        OP_STATUS: begin
          reply_out = {1'b0, command_state};
          data_out = readback;
        end
        default: begin
          reply_out = REPLY_UNDEFINED;
        end
      endcase
    end
  end

  assign frame_out = {hop_out, op, reply_out, address, data_out};

  // frame window
  assign window_enable = ring_in | (|window);

  clock_gate u_cg_window (
    .clk(clk),
    .enable(window_enable),
    .test_enable(scan_en),
    .gclk(window_gclk)
  );

  always_ff @(posedge window_gclk or negedge rst_n) begin
    if (!rst_n) begin
      window <= 60'd0;
    end else if (found) begin
      window <= {frame_out, ring_in};
    end else begin
      window <= {window[58:0], ring_in};
    end
  end

  assign ring_out = window[59];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      passing <= 6'd0;
    end else if (found) begin
      passing <= 6'd59;
    end else if (passing != 6'd0) begin
      passing <= passing - 6'd1;
    end
  end

  // command register
  clock_gate u_cg_command (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gclk(command_gclk)
  );

  always_ff @(posedge command_gclk) begin
    cmd_read <= (op == OP_READ);
    cmd_address <= address;
    cmd_data <= data;
  end

  // command state
  // The core keeps its acknowledge through a reset, so a command pending at a core reset
  // failed exactly when no acknowledge has come once the notice has settled.
  assign record = (command_state == STATE_PENDING) & ack_sync & (core_ready | settled);
  assign record_read = record & cmd_read & ~result_rejected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_state <= STATE_NONE;
    end else if ((command_state == STATE_PENDING) & settled & ~ack_sync) begin
      command_state <= STATE_FAILED;
    end else if (record) begin
      command_state <= result_rejected ? STATE_REJECTED : STATE_DONE;
    end else if (take) begin
      command_state <= STATE_PENDING;
    end
  end

  // reset acknowledge, once no command is left pending
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b0;
    end else begin
      reset_seen <= settled & (command_state != STATE_PENDING) & ~req;
    end
  end

  // The request rises one edge after the command register is loaded, so the
  // command is stable before the core can see the request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req <= 1'b0;
    end else begin
      req <= core_ready & (command_state == STATE_PENDING) & ~record;
    end
  end

  // read-back register
  clock_gate u_cg_readback (
    .clk(clk),
    .enable(record_read),
    .test_enable(scan_en),
    .gclk(readback_gclk)
  );

  always_ff @(posedge readback_gclk or negedge rst_n) begin
    if (!rst_n) begin
      readback <= 32'd0;
    end else begin
      readback <= result_data;
    end
  end

endmodule
