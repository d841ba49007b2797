// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  // Chain lengths, delays and polarities, written for one netlist
  `include "scan_chains.svh"

  localparam int REPORT_LIMIT = 5;

  logic              core_clk;
  logic              rst_n;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  wire  [15:0]       out_tdata [2];
  wire  [1:0]        out_tuser [2];
  wire               out_tlast [2];
  wire               out_tvalid [2];

  stencil_array dut (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .s0_axis_tdata  (16'h0000),
    .s0_axis_tuser  (2'b00),
    .s0_axis_tlast  (1'b0),
    .s0_axis_tvalid (1'b0),
    .s1_axis_tdata  (16'h0000),
    .s1_axis_tuser  (2'b00),
    .s1_axis_tlast  (1'b0),
    .s1_axis_tvalid (1'b0),
    .m0_axis_tdata  (out_tdata[0]),
    .m0_axis_tuser  (out_tuser[0]),
    .m0_axis_tlast  (out_tlast[0]),
    .m0_axis_tvalid (out_tvalid[0]),
    .m1_axis_tdata  (out_tdata[1]),
    .m1_axis_tuser  (out_tuser[1]),
    .m1_axis_tlast  (out_tlast[1]),
    .m1_axis_tvalid (out_tvalid[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  logic [CHAINS-1:0] sent [CYCLES];
  logic [31:0]       pattern [CHAINS];
  int                checked [CHAINS];
  int                mismatches [CHAINS];
  logic              expected;
  int                failed_chains;

  initial begin
    core_clk = 1'b0;
    rst_n = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 32'h6d2b79f5 ^ (32'h9e3779b9 * (chain + 1));
      checked[chain] = 0;
      mismatches[chain] = 0;
    end
    $display("scan shift: %0d chains, %0d cycles at %0.1f ns", CHAINS, CYCLES, PERIOD_NS);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      // Sample and drive away from both clock edges
      #(1.0);

      // Compare each chain's output with the bit sent its delay ago
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= CHAIN_DELAY[chain] && cycle < CHAIN_DELAY[chain] + CHECKED_BITS) begin
          expected = sent[cycle - CHAIN_DELAY[chain]][chain] ^ CHAIN_INVERTS[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < REPORT_LIMIT)
              $display("MISMATCH chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       expected);
            mismatches[chain]++;
          end
        end
      end

      // Send the next bit of each chain's pattern
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain] = pattern[chain] ^ (pattern[chain] << 13);
        pattern[chain] = pattern[chain] ^ (pattern[chain] >> 17);
        pattern[chain] = pattern[chain] ^ (pattern[chain] << 5);
        scan_in[chain] = pattern[chain][0];
      end
      sent[cycle] = scan_in;

      if (cycle > 0 && cycle % 500 == 0)
        $display("scan shift: cycle %0d of %0d", cycle, CYCLES);
      #(PERIOD_NS / 2.0 - 1.0);
      core_clk = 1'b1;
      #(PERIOD_NS / 2.0);
      core_clk = 1'b0;
    end

    // Report every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, delay %0d cycles, %0d bits checked, %0d mismatches", chain,
               CHAIN_LENGTH[chain], CHAIN_DELAY[chain], checked[chain], mismatches[chain]);
      if (mismatches[chain] > 0 || checked[chain] != CHECKED_BITS)
        failed_chains++;
    end
    if (failed_chains == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL: %0d chains", failed_chains);
    $finish;
  end

endmodule
