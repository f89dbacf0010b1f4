module ring_bridge (
  input  logic            clk,
  input  logic            mem_rst_n,
  input  logic            cfg_rst_n,
  input  logic            scan_en,
  output logic            reset_notice,
  input  logic            reset_seen,
  input  logic            req,
  input  logic            cmd_read,
  input  logic [15:0]     cmd_address,
  input  logic [31:0]     cmd_data,
  output logic            ack,
  output logic            result_rejected,
  output logic [31:0]     result_data,
  input  logic            cfg_stop,
  input  logic            busy_all,
  output logic            status_busy,
  output logic            status_halted,
  output logic            reg_write,
  output logic [3:0]      reg_address,
  output logic [31:0]     reg_wdata,
  input  logic [31:0]     reg_rdata,
  output logic            reject_pulse,
  output logic [6:0]      ring_sram_sel,
  output logic            ring_sram_we,
  output logic            ring_sram_re,
  output logic [7:0]      ring_sram_addr,
  output logic            ring_sram_half,
  output logic [31:0]     ring_sram_wdata,
  input  logic [63:0]     param_dout0,
  input  logic [63:0]     param_dout1,
  input  logic [3:0][31:0] weight_dout,
  input  logic [31:0]     bias_dout
);

  typedef enum logic [2:0] {
    IDLE,
    DECIDE,
    SRAM_READ,
    REPLY,
    HOLD
  } state_t;

  state_t      state;
  logic        req_sync;
  logic        req_previous;
  logic        start;
  logic [1:0]  read_wait;

  logic        command_read;
  logic [15:0] command_address;
  logic [31:0] command_data;
  logic        command_gclk;

  logic        is_register;
  logic [3:0]  register_index;
  logic        register_mapped;
  logic        register_config;
  logic        register_control;
  logic [6:0]  sram_sel;
  logic        is_sram;
  logic        is_param;
  logic        busy_held;
  logic        stop_held;
  logic        halted;
  logic        reject;

  logic        capture_register;
  logic        capture_sram;
  logic [31:0] sram_rdata;
  logic        result_gclk;
  logic        decided;
  logic        reset_seen_sync;
  logic        seen_low;
  logic        reset_pending;
  logic        write_effect;

  // Both crossings keep their state through a core reset, so that the request and the
  // ring's reset acknowledge are never seen to change when they have not.
  sync_2ff u_sync_request (
    .clk(clk),
    .rst_n(cfg_rst_n),
    .d(req),
    .q(req_sync)
  );

  sync_2ff u_sync_reset_seen (
    .clk(clk),
    .rst_n(cfg_rst_n),
    .d(reset_seen),
    .q(reset_seen_sync)
  );

  // A core reset leaves a pending mark, and the notice then tells the ring, which fails its
  // pending command, drops the request and acknowledges. New commands wait for the
  // notice to clear. The notice rises only once the acknowledge of the previous notice has
  // been seen low, so a high acknowledge always answers the notice that is up.
  always_ff @(posedge clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      reset_pending <= 1'b1;
      reset_notice <= 1'b0;
      seen_low <= 1'b0;
    end else begin
      reset_pending <= ~mem_rst_n | (reset_pending & ~reset_notice);
      if (!reset_notice) begin
        reset_notice <= reset_pending & seen_low;
      end else if (!reset_pending & reset_seen_sync & ~req_sync) begin
        reset_notice <= 1'b0;
      end
      if (reset_notice & ~reset_pending & reset_seen_sync & ~req_sync) begin
        seen_low <= 1'b0;
      end else if (!reset_seen_sync) begin
        seen_low <= 1'b1;
      end
    end
  end

  // request edge
  always_ff @(posedge clk) begin
    if (!mem_rst_n) begin
      req_previous <= 1'b1;
    end else begin
      req_previous <= req_sync;
    end
  end

  assign start = req_sync & ~req_previous & (state == IDLE) & ~reset_notice & ~reset_pending;

  // command capture
  clock_gate u_cg_command (
    .clk(clk),
    .enable(start),
    .test_enable(scan_en),
    .gclk(command_gclk)
  );

  always_ff @(posedge command_gclk) begin
    command_read <= cmd_read;
    command_address <= cmd_address;
    command_data <= cmd_data;
  end

  // address decode
  assign is_register = (command_address[15:4] == 12'h000);
  assign register_index = command_address[3:0];

  always_comb begin
    register_mapped = 1'b0;
    register_config = 1'b0;
    register_control = 1'b0;
    case (register_index)
      4'h0: begin
        register_mapped = 1'b1;
        register_control = 1'b1;
      end
      4'h2, 4'h3, 4'h4, 4'h5: begin
        register_mapped = 1'b1;
        register_config = 1'b1;
      end
      4'h1, 4'h8, 4'h9, 4'hA, 4'hB, 4'hC: begin
        register_mapped = 1'b1;
      end
      default: begin
        register_mapped = 1'b0;
      end
    endcase
  end

  always_comb begin
    sram_sel = 7'd0;
    case (command_address[15:8])
      8'h10: sram_sel[2] = 1'b1;
      8'h11: sram_sel[3] = 1'b1;
      8'h12: sram_sel[4] = 1'b1;
      8'h13: sram_sel[5] = 1'b1;
      8'h14: sram_sel[6] = 1'b1;
      8'h20: begin
        if (command_address[7]) begin
          sram_sel[1] = 1'b1;
        end else begin
          sram_sel[0] = 1'b1;
        end
      end
      default: sram_sel = 7'd0;
    endcase
  end

  assign is_sram = |sram_sel;
  assign is_param = |sram_sel[1:0];

  // access rules
  // A core reset clears the event units between clock edges, so busy_all can fall in the setup window
  // of any edge. One flip-flop samples it, and the decision, the sequence, result_rejected and STATUS
  // all follow that sample. The stop bit is held beside it, so that halted lags by exactly one cycle.
  always_ff @(posedge clk) begin
    busy_held <= busy_all;
    stop_held <= cfg_stop;
  end

  assign halted = stop_held & ~busy_held;
  assign status_busy = busy_held;
  assign status_halted = halted;

  always_comb begin
    if (is_register) begin
      if (!register_mapped) begin
        reject = 1'b1;
      end else if (command_read) begin
        reject = 1'b0;
      end else if (register_control) begin
        reject = 1'b0;
      end else if (register_config) begin
        reject = ~halted;
      end else begin
        reject = 1'b1;
      end
    end else if (is_sram) begin
      reject = ~halted;
    end else begin
      reject = 1'b1;
    end
  end

  assign reg_address = register_index;
  assign reg_wdata = command_data;
  assign ring_sram_wdata = command_data;

  // sequence, reset synchronously because it drives SRAM inputs and configuration writes
  always_ff @(posedge clk) begin
    if (!mem_rst_n) begin
      state <= IDLE;
      read_wait <= 2'd0;
      reg_write <= 1'b0;
      reject_pulse <= 1'b0;
      ring_sram_we <= 1'b0;
      ring_sram_re <= 1'b0;
      ring_sram_sel <= 7'd0;
      ring_sram_addr <= 8'd0;
      ring_sram_half <= 1'b0;
    end else begin
      reg_write <= 1'b0;
      reject_pulse <= 1'b0;
      ring_sram_we <= 1'b0;
      ring_sram_re <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= DECIDE;
          end
        end
        // The SRAM address loads whatever the decision, so that only the single-bit enables
        // depend on reject, whose inputs a core reset changes at any time.
        DECIDE: begin
          ring_sram_sel <= sram_sel;
          ring_sram_addr <= is_param ? {2'b00, command_address[6:1]} : command_address[7:0];
          ring_sram_half <= command_address[0];
          read_wait <= 2'd0;
          if (reject) begin
            reject_pulse <= 1'b1;
            state <= REPLY;
          end else if (is_register) begin
            reg_write <= ~command_read;
            state <= REPLY;
          end else begin
            ring_sram_we <= ~command_read;
            ring_sram_re <= command_read;
            state <= command_read ? SRAM_READ : REPLY;
          end
        end
        SRAM_READ: begin
          read_wait <= read_wait + 2'd1;
          if (read_wait == 2'd2) begin
            state <= REPLY;
          end
        end
        REPLY: begin
          state <= HOLD;
        end
        default: begin
          if (!req_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // The acknowledge rises in the cycle in which a write takes effect, or after the reply
  // register has settled, and it outlives a core reset. The ring then reports a write that
  // took effect as done, however close the reset came.
  assign write_effect = reg_write | ring_sram_we;

  always_ff @(posedge clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= req_sync & (ack | write_effect | (state == REPLY));
    end
  end

  // read data from the SRAM outputs
  always_comb begin
    sram_rdata = 32'd0;
    if (ring_sram_sel[0]) begin
      sram_rdata = sram_rdata | (ring_sram_half ? param_dout0[63:32] : param_dout0[31:0]);
    end
    if (ring_sram_sel[1]) begin
      sram_rdata = sram_rdata | (ring_sram_half ? param_dout1[63:32] : param_dout1[31:0]);
    end
    for (int i = 0; i < 4; i++) begin
      if (ring_sram_sel[2 + i]) begin
        sram_rdata = sram_rdata | weight_dout[i];
      end
    end
    if (ring_sram_sel[6]) begin
      sram_rdata = sram_rdata | bias_dout;
    end
  end

  // result holding registers, kept through a core reset
  assign capture_register = (state == DECIDE) & is_register & command_read & ~reject;
  assign capture_sram = (state == SRAM_READ) & (read_wait == 2'd2);
  assign decided = (state == DECIDE);

  clock_gate u_cg_result (
    .clk(clk),
    .enable(capture_register | capture_sram),
    .test_enable(scan_en),
    .gclk(result_gclk)
  );

  always_ff @(posedge result_gclk) begin
    result_data <= capture_sram ? sram_rdata : reg_rdata;
  end

  always_ff @(posedge clk) begin
    if (decided) begin
      result_rejected <= reject;
    end
  end

endmodule
