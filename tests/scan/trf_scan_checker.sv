// Scan shift driver and checker that measures every chain and compares what leaves it with what went in.
`timescale 1ns/1ps

module trf_scan_checker #(
  parameter int CHAINS = 8
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int EDGE_OFFSET = 2;
  localparam int SETTLE_BITS = 8;
  localparam int RANDOM_EXTRA = 64;
  localparam int REPORT_LIMIT = 5;

  // SETTINGS
  // max_length bounds the longest chain, registers is the expected total when given.
  int          max_length = 4096;
  int          registers = -1;
  int unsigned seed = 1;

  // HISTORY
  // driven[i] is presented before rising edge i, observed[i] is sampled at the falling edge after it.
  logic [CHAINS-1:0] driven [$];
  logic [CHAINS-1:0] observed [$];
  logic [31:0]       random_state [CHAINS];

  int lengths [CHAINS];
  int pattern_start;
  int failures;

  initial scan_in = '0;

  // One shift cycle: drive the inputs for the next rising edge, then sample the outputs after it.
  task automatic shift(input logic [CHAINS-1:0] bits);
    scan_in = bits;
    driven.push_back(bits);
    @(negedge clk);
    observed.push_back(scan_out);
  endtask

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  initial begin
    int cycle;
    int longest;
    int total;
    int found;
    int last;
    logic [CHAINS-1:0] bits;

    void'($value$plusargs("max_length=%d", max_length));
    void'($value$plusargs("registers=%d", registers));
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain] = -1;
      random_state[chain] = 32'h9e37_79b9 * (seed + 1) + 32'h7f4a_7c15 * (chain + 1);
    end
    failures = 0;

    @(negedge clk);

    // Flush with zeros
    // Registers start unknown, so every chain is first emptied into a known state.
    repeat (max_length) shift('0);

    // Pattern 0011 repeated
    // The first rising bit goes in EDGE_OFFSET cycles after the flush, and the first step from 0 to 1 at
    // scan_out marks the chain's length.
    pattern_start = driven.size();
    found = 0;
    cycle = 0;
    while (found < CHAINS && cycle < max_length + EDGE_OFFSET + 1) begin
      shift({CHAINS{cycle % 4 >= 2}});
      last = observed.size() - 1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (lengths[chain] < 0 && observed[last][chain] === 1'b1 && observed[last - 1][chain] === 1'b0) begin
          lengths[chain] = last - (pattern_start + EDGE_OFFSET) + 1;
          found++;
        end
      end
      cycle++;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] < 0) begin
        $display("chain %0d: no step from 0 to 1 at scan_out within %0d cycles of the pattern", chain, cycle);
        failures++;
      end else if (lengths[chain] < 1) begin
        $display("chain %0d: scan_out rose before the pattern reached the chain", chain);
        failures++;
      end else if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
    end

    // Both values in every register
    repeat (SETTLE_BITS) begin
      shift({CHAINS{cycle % 4 >= 2}});
      cycle++;
    end

    // Random pattern, a different sequence on each chain
    repeat (longest + RANDOM_EXTRA) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        random_state[chain] = next_random(random_state[chain]);
        bits[chain] = random_state[chain][16];
      end
      shift(bits);
    end

    // Unload
    repeat (longest) shift('0);

    // COMPARE
    // Every bit sampled at scan_out from the chain's length on must be the bit driven length - 1 cycles earlier.
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches;
      if (lengths[chain] < 1)
        continue;
      total += lengths[chain];
      mismatches = 0;
      for (int index = lengths[chain] - 1; index < observed.size(); index++) begin
        logic expected;
        logic actual;
        expected = driven[index - lengths[chain] + 1][chain];
        actual = observed[index][chain];
        if (actual !== expected) begin
          if (mismatches < REPORT_LIMIT)
            $display("chain %0d: shift %0d gave %b at scan_out, %b expected", chain, index, actual, expected);
          mismatches++;
        end
      end
      $display("chain %0d: %0d registers, %0d bits compared, %0d wrong", chain, lengths[chain],
               observed.size() - lengths[chain] + 1, mismatches);
      if (mismatches != 0)
        failures++;
    end

    $display("%0d registers in %0d chains, longest %0d, %0d shift cycles", total, CHAINS, longest, observed.size());
    if (registers >= 0 && total != registers) begin
      $display("the chains hold %0d registers, %0d expected", total, registers);
      failures++;
    end
    if (failures == 0) begin
      $display("SCAN PASS");
      $finish;
    end else begin
      $display("SCAN FAIL");
      $fatal(1);
    end
  end

endmodule
