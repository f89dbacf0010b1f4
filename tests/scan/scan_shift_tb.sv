`timescale 1ns/1ps

module tb;

  `include "chains.svh"

  localparam realtime PERIOD = 40ns;
  localparam int CHAINS = 9;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_in = '0;
  wire  [8:0]  scan_out;
  wire  [63:0] rec_data;
  wire         rec_valid;
  wire         rec_start;
  wire         rec_end;
  wire         ring_out;

  l2t_slice dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ev_data(64'd0),
    .ev_valid(1'b0),
    .ev_start(1'b0),
    .ev_end(1'b0),
    .rec_data(rec_data),
    .rec_valid(rec_valid),
    .rec_start(rec_start),
    .rec_end(rec_end),
    .ring_in(1'b0),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both clocks in phase, so every chain shifts on the same edge
  always #(PERIOD / 2) core_clk = ~core_clk;
  always #(PERIOD / 2) ring_clk = ~ring_clk;

  function automatic logic [63:0] word(int sram, int address);
    return 64'h9E37_79B9_7F4A_7C15 * (sram * 256 + address + 1);
  endfunction

  // SRAM contents
  task automatic load_memories();
    for (int address = 0; address < 64; address++) begin
      dut.\u_param_sram0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] = word(0, address);
      dut.\u_param_sram1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] = word(1, address);
    end
    for (int address = 0; address < 256; address++) begin
      dut.\u_weight_sram0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] = 32'(word(2, address));
      dut.\u_weight_sram1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] = 32'(word(3, address));
      dut.\u_weight_sram2.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] = 32'(word(4, address));
      dut.\u_weight_sram3.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] = 32'(word(5, address));
      dut.\u_bias_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] = 32'(word(6, address));
    end
  endtask

  task automatic check_memories();
    int changed [7] = '{default: 0};
    string names [7] = '{"u_param_sram0", "u_param_sram1", "u_weight_sram0", "u_weight_sram1",
                         "u_weight_sram2", "u_weight_sram3", "u_bias_sram"};
    for (int address = 0; address < 64; address++) begin
      changed[0] += dut.\u_param_sram0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] !== word(0, address);
      changed[1] += dut.\u_param_sram1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] !== word(1, address);
    end
    for (int address = 0; address < 256; address++) begin
      changed[2] += dut.\u_weight_sram0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] !== 32'(word(2, address));
      changed[3] += dut.\u_weight_sram1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] !== 32'(word(3, address));
      changed[4] += dut.\u_weight_sram2.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] !== 32'(word(4, address));
      changed[5] += dut.\u_weight_sram3.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] !== 32'(word(5, address));
      changed[6] += dut.\u_bias_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] !== 32'(word(6, address));
    end
    foreach (changed[sram]) begin
      if (changed[sram] != 0) begin
        $error("SRAM %s: %0d words changed by shift and capture", names[sram], changed[sram]);
      end else begin
        $display("SRAM %s: unchanged", names[sram]);
      end
    end
  endtask

  int longest;
  int cycles;
  int mismatches [CHAINS];
  logic [CHAINS-1:0] pattern [];

  initial begin
    // functional reset, then the SRAM contents
    repeat (4) @(negedge core_clk);
    load_memories();

    // shift mode, with the reset ports driving the flop resets directly
    test_mode = 1'b1;
    scan_en = 1'b1;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    longest = 0;
    foreach (CHAIN_LENGTH[chain]) longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    cycles = 2 * longest;
    pattern = new[cycles];
    foreach (pattern[cycle]) pattern[cycle] = CHAINS'($urandom);
    mismatches = '{default: 0};

    // after j edges the last flop of a chain of length L holds the bit driven before edge j - L
    for (int edges = 0; edges <= cycles; edges++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges >= CHAIN_LENGTH[chain]
            && scan_out[chain] !== (pattern[edges - CHAIN_LENGTH[chain]][chain] ^ CHAIN_INVERTS[chain])) begin
          if (mismatches[chain] < 3) begin
            $display("chain %0d: after %0d edges scan_out is %b, expected %b", chain, edges,
                     scan_out[chain], pattern[edges - CHAIN_LENGTH[chain]][chain] ^ CHAIN_INVERTS[chain]);
          end
          mismatches[chain]++;
        end
      end
      if (edges < cycles) scan_in = pattern[edges];
      @(negedge core_clk);
    end

    foreach (mismatches[chain]) begin
      if (mismatches[chain] != 0) begin
        $error("chain %0d (length %0d): %0d of %0d bits wrong at scan_out", chain, CHAIN_LENGTH[chain],
               mismatches[chain], cycles + 1 - CHAIN_LENGTH[chain]);
      end else begin
        $display("chain %0d (length %0d): %0d bits shifted through", chain, CHAIN_LENGTH[chain],
                 cycles + 1 - CHAIN_LENGTH[chain]);
      end
    end

    // one capture edge
    scan_en = 1'b0;
    @(negedge core_clk);
    scan_en = 1'b1;
    @(negedge core_clk);

    check_memories();
    $finish;
  end

endmodule
