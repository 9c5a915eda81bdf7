`timescale 1ps/1ps

// Scan shift of a placed netlist. Every chain is fed its own pseudo-random pattern in the shift mode's
// clock with scan_en high. The chain table (scan_shift_chains.svh) gives each chain's length and the
// polarity at its output, so the output must stay X for exactly LENGTH cycles and then repeat the
// pattern, inverted where INVERT is set.
module scan_shift_tb;

  `include "scan_shift_chains.svh"

  localparam int PATTERN = 256;
  localparam int CYCLES = LONGEST + PATTERN + 16;
  localparam realtime PERIOD = 5000;

  logic shift_clk = 0;
  logic scan_en = 1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  scan_shift_dut dut (
    .shift_clk (shift_clk),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  initial begin
    forever begin
      #(PERIOD / 2) shift_clk = 1;
      #(PERIOD / 2) shift_clk = 0;
    end
  end

  logic pattern [CHAINS][PATTERN];
  logic seen [CHAINS][CYCLES];

  // xorshift32 per chain, seeded from the chain index and the run seed
  initial begin
    int unsigned seed;
    int unsigned state;
    seed = 1;
    void'($value$plusargs("pattern_seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E37_79B9 * (chain + 1) ^ seed;
      for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][bit_index] = state[31];
      end
    end
  end

  function automatic logic expected_bit(input int chain, input int cycle);
    int source = cycle - LENGTH[chain];
    if (source < 0)
      return 1'bx;
    return (source < PATTERN ? pattern[chain][source] : 1'b0) ^ INVERT[chain];
  endfunction

  // The delay at which the output repeats the pattern, in either polarity, or -1
  function automatic int found_delay(input int chain, output bit inverted);
    for (int delay = 0; delay + PATTERN <= CYCLES; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        automatic bit match = 1;
        for (int bit_index = 0; bit_index < PATTERN && match; bit_index++)
          match = seen[chain][delay + bit_index] === (pattern[chain][bit_index] ^ polarity[0]);
        if (match) begin
          inverted = polarity[0];
          return delay;
        end
      end
    end
    return -1;
  endfunction

  // Output sampled after `cycle` rising edges, then the next input bit applied, both in the low phase
  initial begin
    int failures;
    failures = 0;

    #(PERIOD / 5);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = cycle < PATTERN ? pattern[chain][cycle] : 1'b0;
      end
      #(PERIOD);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int first_known;
      int mismatches;
      int first_mismatch;
      int delay;
      bit inverted;

      first_known = -1;
      mismatches = 0;
      first_mismatch = -1;

      for (int cycle = 0; cycle < CYCLES && first_known < 0; cycle++)
        if (!$isunknown(seen[chain][cycle]))
          first_known = cycle;
      if (LENGTH[chain] >= 0) begin
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
          if (seen[chain][cycle] !== expected_bit(chain, cycle)) begin
            mismatches++;
            if (first_mismatch < 0)
              first_mismatch = cycle;
          end
        end
      end
      delay = found_delay(chain, inverted);

      if (LENGTH[chain] >= 0 && mismatches == 0) begin
        $display("SCAN SHIFT chain %0d: PASS, pattern out after %0d cycles, %s", chain, LENGTH[chain],
                 INVERT[chain] ? "inverted" : "true");
      end else begin
        failures++;
        if (LENGTH[chain] < 0)
          $display("SCAN SHIFT chain %0d: FAIL, the chain did not trace, so no length is expected", chain);
        else
          $display("SCAN SHIFT chain %0d: FAIL, expected after %0d cycles %s, %0d of %0d cycles differ (first at %0d)",
                   chain, LENGTH[chain], INVERT[chain] ? "inverted" : "true", mismatches, CYCLES, first_mismatch);
        if (delay >= 0)
          $display("SCAN SHIFT chain %0d: the pattern comes out %s after %0d cycles, first known output at cycle %0d",
                   chain, inverted ? "inverted" : "true", delay, first_known);
        else if (first_known < 0)
          $display("SCAN SHIFT chain %0d: the pattern never comes out, the output stays X", chain);
        else
          $display("SCAN SHIFT chain %0d: the pattern never comes out, first known output at cycle %0d",
                   chain, first_known);
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles of %0.1f ns", CHAINS, CYCLES, PERIOD / 1000.0);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
