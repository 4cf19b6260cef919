`timescale 1ns/1ps
module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int PERIOD = 10;
  localparam bit [7:0] PATTERN = 8'b0011_0101;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) hclk = ~hclk;

  `include "scan_dut.svh"

  function automatic logic pattern_bit(int shift);
    return PATTERN[7 - shift % 8];
  endfunction

  // SHIFT AND COMPARE
  // Every flop starts at X, so a chain's output stays X until the first pattern bit has crossed exactly
  // LENGTH flops. From then on it repeats the pattern, inverted where the chain has odd parity.
  int first_known [CHAINS];
  int mismatches [CHAINS];
  int failed;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_known[chain] = -1;
      mismatches[chain] = 0;
    end

    for (int shift = 0; shift <= SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain]))
          first_known[chain] = shift;
        if (shift < LENGTH[chain]) begin
          if (!$isunknown(scan_out[chain]) && mismatches[chain]++ < 4)
            $display("scan_shift: chain %0d shift %0d: %b before the pattern can arrive", chain, shift, scan_out[chain]);
        end else begin
          expected = pattern_bit(shift - LENGTH[chain]) ^ INVERTED[chain];
          if (scan_out[chain] !== expected && mismatches[chain]++ < 4)
            $display("scan_shift: chain %0d shift %0d: %b, expected %b", chain, shift, scan_out[chain], expected);
        end
      end
      scan_in = {CHAINS{pattern_bit(shift)}};
      @(negedge clk);
    end

    // REPORT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d length %0d first output at shift %0d inverted %0d mismatches %0d %s",
               chain, LENGTH[chain], first_known[chain], INVERTED[chain], mismatches[chain],
               mismatches[chain] == 0 && first_known[chain] == LENGTH[chain] ? "pass" : "FAIL");
      if (mismatches[chain] != 0 || first_known[chain] != LENGTH[chain])
        failed++;
    end
    if (failed != 0)
      $error("scan_shift: %0d of %0d chains failed", failed, CHAINS);
    else
      $display("scan_shift: all %0d chains passed", CHAINS);
    $finish;
  end

endmodule
