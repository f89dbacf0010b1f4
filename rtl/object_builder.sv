module object_builder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mem_rst_n,
  input  logic        obj_valid,
  input  logic [4:0]  obj_seed_index,
  input  logic [1:0]  obj_seed_layer,
  input  logic [2:0]  obj_winner_valid,
  input  logic [14:0] obj_winner_index,
  output logic [4:0]  rd1_index,
  input  logic [31:0] rd1_entry,
  output logic [4:0]  rd2_index,
  input  logic [31:0] rd2_entry,
  output logic [4:0]  rd3_index,
  input  logic [31:0] rd3_entry,
  output logic        par_re,
  output logic        par_rbank,
  output logic [5:0]  par_raddr,
  input  logic [63:0] par_rdata0,
  input  logic [63:0] par_rdata1,
  output logic        object_valid,
  output logic [63:0] object_data
);

  logic        em_present;
  logic        had_present;
  logic        chamber_present;
  logic [8:0]  seed_angles;
  logic [7:0]  em_energy;
  logic [7:0]  had_energy;
  logic [7:0]  chamber_energy;

  logic        first_valid;
  logic        second_valid;
  logic        em_data_valid;
  logic        had_data_valid;

  logic [3:0]  first_theta;
  logic [4:0]  first_phi;
  logic [7:0]  first_em_energy;
  logic [7:0]  first_had_energy;
  logic [7:0]  first_chamber_energy;
  logic        first_em_present;
  logic        first_had_present;
  logic        first_em_bank;
  logic        first_em_half;
  logic [6:0]  first_had_address;

  logic [3:0]  second_theta;
  logic [4:0]  second_phi;
  logic [7:0]  second_em_energy;
  logic [7:0]  second_had_energy;
  logic [7:0]  second_chamber_energy;
  logic        second_em_present;
  logic        second_had_present;
  logic        second_em_bank;
  logic        second_em_half;
  logic        second_had_bank;
  logic        second_had_half;

  logic [63:0] em_word;
  logic [31:0] em_parameters;
  logic [7:0]  em_centre;
  logic [3:0]  em_hits;
  logic [63:0] had_word;
  logic [31:0] had_parameters;
  logic [7:0]  had_ring;
  logic [4:0]  hit_sum;

  // cluster of each layer: the seed in its own layer, else the winner
  assign em_present = (obj_seed_layer == 2'd0) | obj_winner_valid[0];
  assign had_present = (obj_seed_layer == 2'd1) | obj_winner_valid[1];
  assign chamber_present = (obj_seed_layer == 2'd2) | obj_winner_valid[2];
  assign rd1_index = (obj_seed_layer == 2'd0) ? obj_seed_index : obj_winner_index[4:0];
  assign rd2_index = (obj_seed_layer == 2'd1) ? obj_seed_index : obj_winner_index[9:5];
  assign rd3_index = (obj_seed_layer == 2'd2) ? obj_seed_index : obj_winner_index[14:10];

  always_comb begin
    case (obj_seed_layer)
      2'd0: seed_angles = rd1_entry[8:0];
      2'd1: seed_angles = rd2_entry[8:0];
      default: seed_angles = rd3_entry[8:0];
    endcase
  end

  // energies, totals shifted right by 2 and saturated
  assign em_energy = (|rd1_entry[20:19]) ? 8'hff : rd1_entry[18:11];
  assign had_energy = (|rd2_entry[20:19]) ? 8'hff : rd2_entry[18:11];
  assign chamber_energy = rd3_entry[16:9];

  // first stage, from the register file
  always_ff @(posedge clk) begin
    if (obj_valid) begin
      first_theta <= seed_angles[3:0];
      first_phi <= seed_angles[8:4];
      first_em_energy <= em_present ? em_energy : 8'd0;
      first_had_energy <= had_present ? had_energy : 8'd0;
      first_chamber_energy <= chamber_present ? chamber_energy : 8'd0;
      first_em_present <= em_present;
      first_had_present <= had_present;
      first_em_bank <= rd1_entry[29];
      first_em_half <= rd1_entry[23];
      first_had_address <= rd2_entry[29:23];
    end
  end

  // parameter reads, em word then hadronic word
  always_ff @(posedge clk) begin
    if (!mem_rst_n) begin
      par_re <= 1'b0;
      par_rbank <= 1'b0;
      par_raddr <= '0;
    end else if (obj_valid & em_present) begin
      par_re <= 1'b1;
      par_rbank <= rd1_entry[29];
      par_raddr <= {1'b0, rd1_entry[28:24]};
    end else if (first_valid & first_had_present) begin
      par_re <= 1'b1;
      par_rbank <= first_had_address[6];
      par_raddr <= {1'b0, first_had_address[5:1]};
    end else begin
      par_re <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      em_data_valid <= 1'b0;
      had_data_valid <= 1'b0;
      object_valid <= 1'b0;
    end else begin
      first_valid <= obj_valid;
      second_valid <= first_valid;
      em_data_valid <= second_valid;
      had_data_valid <= em_data_valid;
      object_valid <= had_data_valid;
    end
  end

  // second stage, frees the first for the next step
  always_ff @(posedge clk) begin
    if (second_valid) begin
      second_theta <= first_theta;
      second_phi <= first_phi;
      second_em_energy <= first_em_energy;
      second_had_energy <= first_had_energy;
      second_chamber_energy <= first_chamber_energy;
      second_em_present <= first_em_present;
      second_had_present <= first_had_present;
      second_em_bank <= first_em_bank;
      second_em_half <= first_em_half;
      second_had_bank <= first_had_address[6];
      second_had_half <= first_had_address[0];
    end
  end

  // em parameters, two cycles after the request
  assign em_word = second_em_bank ? par_rdata1 : par_rdata0;
  assign em_parameters = second_em_half ? em_word[63:32] : em_word[31:0];

  always_ff @(posedge clk) begin
    if (em_data_valid) begin
      em_centre <= second_em_present ? em_parameters[7:0] : 8'd0;
      em_hits <= second_em_present ? em_parameters[23:20] : 4'd0;
    end
  end

  // hadronic parameters, one cycle later
  assign had_word = second_had_bank ? par_rdata1 : par_rdata0;
  assign had_parameters = second_had_half ? had_word[63:32] : had_word[31:0];
  assign had_ring = (|had_parameters[19:18]) ? 8'hff : had_parameters[17:10];
  assign hit_sum = {1'b0, em_hits} + (second_had_present ? {1'b0, had_parameters[23:20]} : 5'd0);

  // object components 7 down to 0
  always_ff @(posedge clk) begin
    if (had_data_valid) begin
      object_data[63:56] <= {3'b000, hit_sum};
      object_data[55:48] <= second_had_present ? had_ring : 8'd0;
      object_data[47:40] <= em_centre;
      object_data[39:32] <= second_chamber_energy;
      object_data[31:24] <= second_had_energy;
      object_data[23:16] <= second_em_energy;
      object_data[15:8] <= {3'b000, second_phi};
      object_data[7:0] <= {4'b0000, second_theta};
    end
  end

endmodule
