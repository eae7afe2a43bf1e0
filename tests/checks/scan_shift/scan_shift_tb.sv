`timescale 1ns/1ps

// Shift through every scan chain of one level: a marker and a 0011 pattern go
// in at scan_in and must come out at scan_out after exactly the chain's flops.
// Then scan_en falls: every chain of a partition, and every chain of the top
// that ends in one, must hold its scan_out at 0 while the flops go on
// changing, as the layout flow assumes when it times the partitions' scan
// outputs for hold alone in the functional mode.
module scan_shift_tb;

`include "chains.svh"

  localparam realtime HALF_PERIOD = 5.0;
  localparam bit [7:0] MARKER = 8'b1110_1000;
  localparam int PATTERN_BITS = 56;
  localparam int SHORTEST_MATCH = 16;

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (CHAIN_FLOPS[chain] > longest)
        longest = CHAIN_FLOPS[chain];
    return longest;
  endfunction

  localparam int SHIFTS = longest_chain() + PATTERN_BITS;

  // Bit t of what goes in: the marker, 0011 repeated, then zeros. The zeros
  // leave every flop behind the pattern still, which keeps the long chains
  // of the top fast to simulate.
  function automatic logic stream(int t);
    if (t < 8)
      return MARKER[7 - t];
    if (t < PATTERN_BITS)
      return ((t - 8) % 4) >= 2;
    return 1'b0;
  endfunction

  logic              clk;
  logic              reg_clk;
  logic [CHAINS-1:0] scan_in;
  logic              scan_en;
  wire  [CHAINS-1:0] scan_out;

  // Only the shift pins are driven, the functional inputs float
  `SCAN_LEVEL dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .test_mode(1'b1),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
`ifdef SCAN_REG_CLOCK
    .reg_clk  (reg_clk),
    .reg_rst_n(1'b1),
`endif
    .scan_out (scan_out)
  );

  // What each chain gave after each number of shifts
  logic samples [CHAINS][$];

  function automatic bit delivers(int chain, int delay, logic invert);
    for (int shift = delay; shift < SHIFTS; shift++)
      if (samples[chain][shift] !== (stream(shift - delay) ^ invert))
        return 0;
    return 1;
  endfunction

  int failures;

  // One rising and falling edge of both clocks, ending low
  task automatic clock_pulse();
    clk     = 1'b1;
    reg_clk = 1'b1;
    #HALF_PERIOD;
    clk     = 1'b0;
    reg_clk = 1'b0;
  endtask
  localparam int CAPTURE_CYCLES = 8;
  int gated_highs [CHAINS];

  initial begin
    failures = 0;
    clk      = 1'b0;
    reg_clk  = 1'b0;
    scan_in  = '0;
    scan_en  = 1'b1;

    // Both clocks at 10 ns, sampled and driven while low
    #HALF_PERIOD;
    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        samples[chain].push_back(scan_out[chain]);
      scan_in = {CHAINS{stream(shift)}};
      #HALF_PERIOD;
      clock_pulse();
    end

    // Capture cycles with scan_en low: gated outputs must stay at 0. The
    // chains hold the pattern's tail, and new values come in at scan_in.
    scan_en = 1'b0;
    gated_highs = '{default: 0};
    for (int cycle = 0; cycle < CAPTURE_CYCLES; cycle++) begin
      scan_in = {CHAINS{cycle[0]}};
      #HALF_PERIOD;
      for (int chain = 0; chain < CHAINS; chain++)
        if (CHAIN_GATED[chain] && scan_out[chain] !== 1'b0)
          gated_highs[chain]++;
      clock_pulse();
    end
    for (int chain = 0; chain < CHAINS; chain++)
      if (gated_highs[chain] != 0) begin
        failures++;
        $error("chain %0d: scan_out was not 0 in %0d of %0d cycles with scan_en low", chain,
               gated_highs[chain], CAPTURE_CYCLES);
      end else if (CHAIN_GATED[chain])
        $display("ok    chain %0d: scan_out held at 0 for %0d cycles with scan_en low", chain,
                 CAPTURE_CYCLES);

    for (int chain = 0; chain < CHAINS; chain++) begin
      int   flops;
      logic invert;
      int   found;
      logic found_invert;

      flops  = CHAIN_FLOPS[chain];
      invert = CHAIN_INVERTS[chain];
      if (flops > 0 && delivers(chain, flops, invert)) begin
        $display("ok    chain %0d: %0d flops, pattern out after %0d shifts%s", chain, flops, flops,
                 invert ? ", inverted" : "");
        continue;
      end

      // Where the pattern came out, if anywhere
      found = -1;
      for (int delay = 0; delay <= SHIFTS - SHORTEST_MATCH && found < 0; delay++)
        for (int polarity = 0; polarity < 2 && found < 0; polarity++)
          if (delivers(chain, delay, polarity[0])) begin
            found        = delay;
            found_invert = polarity[0];
          end
      failures++;
      if (found < 0)
        $error("chain %0d: %0d flops in the netlist, the pattern never came out", chain, flops);
      else
        $error("chain %0d: %0d flops%s in the netlist, the pattern came out after %0d shifts%s",
               chain, flops, invert ? " inverting" : "", found, found_invert ? " inverted" : "");
    end

    if (failures == 0)
      $display("scan_shift: passed, %0d chains, %0d shifts", CHAINS, SHIFTS);
    else
      $display("scan_shift: FAILED, %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
