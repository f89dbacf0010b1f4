module config_regs #(
  parameter int MAC_LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,
  input  logic        scan_en,
  input  logic        reg_write,
  input  logic [3:0]  reg_address,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  input  logic        drop_pulse,
  input  logic [3:0]  error_pulse,
  input  logic        record_sent,
  input  logic        reject_pulse,
  input  logic        status_busy,
  input  logic        status_halted,
  output logic        cfg_stop,
  output logic [7:0]  cfg_thr_em,
  output logic [7:0]  cfg_thr_had,
  output logic [3:0]  cfg_thr_ch,
  output logic [11:0] cfg_window,
  output logic [5:0]  cfg_seed_order,
  output logic [3:0]  cfg_shift,
  output logic [2:0]  cfg_sort_key
);

  localparam logic [3:0] CONTROL = 4'h0;
  localparam logic [3:0] STATUS = 4'h1;
  localparam logic [3:0] THRESHOLD = 4'h2;
  localparam logic [3:0] WINDOW = 4'h3;
  localparam logic [3:0] SEED_ORDER = 4'h4;
  localparam logic [3:0] NETWORK = 4'h5;
  localparam logic [3:0] EVENT_COUNT = 4'h8;
  localparam logic [3:0] DROP_COUNT = 4'h9;
  localparam logic [3:0] ERROR_FLAGS = 4'hA;
  localparam logic [3:0] REJECT_COUNT = 4'hB;
  localparam logic [3:0] ID = 4'hC;

  logic        config_gclk;
  logic        clear;
  logic [15:0] event_count;
  logic [15:0] drop_count;
  logic [15:0] reject_count;
  logic [3:0]  error_flags;

  // control and config registers
  clock_gate u_cg_config (
    .clk(clk),
    .enable(reg_write),
    .test_enable(scan_en),
    .gclk(config_gclk)
  );

  always_ff @(posedge config_gclk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      cfg_stop <= 1'b1;
      cfg_thr_em <= 8'd0;
      cfg_thr_had <= 8'd0;
      cfg_thr_ch <= 4'd0;
      cfg_window <= 12'd0;
      cfg_seed_order <= 6'h34;
      cfg_shift <= 4'd0;
      cfg_sort_key <= 3'd0;
    end else begin
      case (reg_address)
        CONTROL: begin
          cfg_stop <= reg_wdata[0];
        end
        THRESHOLD: begin
          cfg_thr_em <= reg_wdata[7:0];
          cfg_thr_had <= reg_wdata[15:8];
          cfg_thr_ch <= reg_wdata[19:16];
        end
        WINDOW: begin
          cfg_window <= reg_wdata[11:0];
        end
        SEED_ORDER: begin
          cfg_seed_order <= reg_wdata[5:0];
        end
        NETWORK: begin
          cfg_shift <= reg_wdata[3:0];
          cfg_sort_key <= reg_wdata[6:4];
        end
        default: begin
        end
      endcase
    end
  end

  // status counters, clear wins over a count
  assign clear = reg_write & (reg_address == CONTROL) & reg_wdata[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_count <= 16'd0;
      drop_count <= 16'd0;
      reject_count <= 16'd0;
      error_flags <= 4'd0;
    end else if (clear) begin
      event_count <= 16'd0;
      drop_count <= 16'd0;
      reject_count <= 16'd0;
      error_flags <= 4'd0;
    end else begin
      if (record_sent & (event_count != 16'hFFFF)) begin
        event_count <= event_count + 16'd1;
      end
      if (drop_pulse & (drop_count != 16'hFFFF)) begin
        drop_count <= drop_count + 16'd1;
      end
      if (reject_pulse & (reject_count != 16'hFFFF)) begin
        reject_count <= reject_count + 16'd1;
      end
      error_flags <= error_flags | error_pulse;
    end
  end

  // read mux
  always_comb begin
    reg_rdata = 32'd0;
    case (reg_address)
      CONTROL: reg_rdata[0] = cfg_stop;
      STATUS: reg_rdata[1:0] = {status_halted, status_busy};
      THRESHOLD: reg_rdata[19:0] = {cfg_thr_ch, cfg_thr_had, cfg_thr_em};
      WINDOW: reg_rdata[11:0] = cfg_window;
      SEED_ORDER: reg_rdata[5:0] = cfg_seed_order;
      NETWORK: reg_rdata[6:0] = {cfg_sort_key, cfg_shift};
      EVENT_COUNT: reg_rdata[15:0] = event_count;
      DROP_COUNT: reg_rdata[15:0] = drop_count;
      ERROR_FLAGS: reg_rdata[3:0] = error_flags;
      REJECT_COUNT: reg_rdata[15:0] = reject_count;
      ID: reg_rdata[7:0] = 8'(MAC_LANES);
      default: reg_rdata = 32'd0;
    endcase
  end

endmodule
