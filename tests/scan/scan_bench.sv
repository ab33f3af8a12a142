// Scan shift bench

`timescale 1ns/1ps

module scan_bench;

  `include "chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int MARGIN = 256;
  localparam int WINDOW = 64;

  logic                clk = 1'b0;
  logic                scan_en = 1'b1;
  logic [CHAINS-1:0]   scan_in = '0;
  logic [CHAINS-1:0]   scan_out;

  `include "dut.svh"

  int longest;
  int cycles;
  int failures = 0;
  bit pattern [CHAINS][];
  logic seen [CHAINS][];

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Return the first delay at which the chain's output follows its input, or -1
  function automatic int measured_length(int chain, bit inverted);
    for (int delay = 0; delay + WINDOW <= cycles; delay++) begin
      automatic bit match = 1'b1;
      for (int t = delay; t < cycles && match; t++)
        match = seen[chain][t] === (pattern[chain][t - delay] ^ inverted);
      if (match)
        return delay;
    end
    return -1;
  endfunction

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
    cycles = longest + MARGIN;
    $display("scan: %0d chains up to %0d flops, %0d shift cycles", CHAINS, longest, cycles);

    // draw a pattern a chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles];
      seen[chain] = new[cycles];
      for (int t = 0; t < cycles; t++)
        pattern[chain][t] = 1'($urandom);
    end

    // shift: read the outputs after each rising edge, then offer the next bits
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][t] = scan_out[chain];
        scan_in[chain] = pattern[chain][t];
      end
      if (t % 2000 == 0)
        $display("scan: cycle %0d", t);
    end

    // compare each chain with its pattern, delayed by its length
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int wrong = 0;
      automatic int first_wrong = -1;
      for (int t = LENGTH[chain]; t < cycles; t++) begin
        if (seen[chain][t] !== (pattern[chain][t - LENGTH[chain]] ^ INVERTED[chain])) begin
          wrong++;
          if (first_wrong < 0)
            first_wrong = t;
        end
      end
      if (wrong == 0) begin
        $display("scan: chain %0d passes, %0d flops, %s", chain, LENGTH[chain],
                 INVERTED[chain] ? "inverting" : "not inverting");
      end else begin
        failures++;
        $display("scan: chain %0d FAILS, %0d of %0d bits wrong from cycle %0d (out %b), length %0d expected, %0d measured, or %0d inverted",
                 chain, wrong, cycles - LENGTH[chain], first_wrong, seen[chain][first_wrong], LENGTH[chain],
                 measured_length(chain, INVERTED[chain]), measured_length(chain, !INVERTED[chain]));
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
