module cluster_regfile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clear,
  input  logic         wr0_en,
  input  logic [4:0]   wr0_index,
  input  logic [31:0]  wr0_entry,
  input  logic         wr1_en,
  input  logic [4:0]   wr1_index,
  input  logic [31:0]  wr1_entry,
  input  logic [31:0]  used_set,
  input  logic [11:0]  cfg_window,
  input  logic [4:0]   rd0_index,
  output logic [1:0]   rd0_layer,
  input  logic [4:0]   rd1_index,
  output logic [31:0]  rd1_entry,
  input  logic [4:0]   rd2_index,
  output logic [31:0]  rd2_entry,
  input  logic [4:0]   rd3_index,
  output logic [31:0]  rd3_entry,
  output logic [383:0] entry_total,
  output logic [63:0]  entry_layer,
  output logic [31:0]  entry_used,
  output logic [31:0]  entry_valid,
  output logic [31:0]  window_hit
);

  logic [29:0] entry_data [32];
  logic [10:0] seed_fields;
  logic [31:0] entry_word [32];
  logic [31:0] wr0_hit;
  logic [31:0] wr1_hit;
  logic [31:0] valid_flag;
  logic [31:0] used_flag;
  logic [3:0]  seed_theta;
  logic [4:0]  seed_phi;
  logic [31:0] window_next;

  // write decode
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      wr0_hit[i] = wr0_en & (wr0_index == 5'(i));
      wr1_hit[i] = wr1_en & (wr1_index == 5'(i));
    end
  end

  // entry data, one gated group per entry
  for (genvar i = 0; i < 32; i++) begin : g_entry
    logic        entry_gclk;
    logic [29:0] data;

    clock_gate u_cg_entry (
      .clk(clk),
      .enable(wr0_hit[i] | wr1_hit[i]),
      .test_enable(scan_en),
      .gclk(entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      if (wr0_hit[i]) begin
        data <= wr0_entry[29:0];
      end else begin
        data <= wr1_entry[29:0];
      end
    end

    assign entry_data[i] = data;
  end

  // valid and used flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_flag <= '0;
      used_flag <= '0;
    end else begin
      for (int i = 0; i < 32; i++) begin
        if (clear) begin
          valid_flag[i] <= 1'b0;
          used_flag[i] <= 1'b0;
        end else if (wr0_hit[i]) begin
          valid_flag[i] <= wr0_entry[31];
          used_flag[i] <= wr0_entry[30];
        end else if (wr1_hit[i]) begin
          valid_flag[i] <= wr1_entry[31];
          used_flag[i] <= wr1_entry[30];
        end else begin
          used_flag[i] <= used_flag[i] | used_set[i];
        end
      end
    end
  end

  // flat views
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      entry_word[i] = {valid_flag[i], used_flag[i], entry_data[i]};
      entry_total[12*i +: 12] = entry_data[i][20:9];
      entry_layer[2*i +: 2] = entry_data[i][22:21];
    end
  end

  assign entry_used = used_flag;
  assign entry_valid = valid_flag;

  // read ports
  assign seed_fields = {entry_data[rd0_index][22:21], entry_data[rd0_index][8:0]};
  assign rd0_layer = seed_fields[10:9];
  assign rd1_entry = entry_word[rd1_index];
  assign rd2_entry = entry_word[rd2_index];
  assign rd3_entry = entry_word[rd3_index];

  // seed angles for the comparators
  always_ff @(posedge clk) begin
    seed_theta <= seed_fields[3:0];
    seed_phi <= seed_fields[8:4];
  end

  // window comparators
  for (genvar i = 0; i < 32; i++) begin : g_compare
    logic [1:0] theta_window;
    logic [1:0] phi_window;
    logic [5:0] theta_offset;
    logic [4:0] phi_offset;

    always_comb begin
      case (entry_data[i][22:21])
        2'd0: begin
          theta_window = cfg_window[1:0];
          phi_window = cfg_window[3:2];
        end
        2'd1: begin
          theta_window = cfg_window[5:4];
          phi_window = cfg_window[7:6];
        end
        default: begin
          theta_window = cfg_window[9:8];
          phi_window = cfg_window[11:10];
        end
      endcase
    end

    // Both distances are shifted up by the window, so one unsigned compare
    // against twice the window covers both sides. Phi wraps modulo 32.
    assign theta_offset = {2'b00, entry_data[i][3:0]} + {4'b0000, theta_window} - {2'b00, seed_theta};
    assign phi_offset = entry_data[i][8:4] + {3'b000, phi_window} - seed_phi;
    assign window_next[i] = (theta_offset <= {3'b000, theta_window, 1'b0}) & (phi_offset <= {2'b00, phi_window, 1'b0});
  end

  always_ff @(posedge clk) begin
    window_hit <= window_next;
  end

endmodule
