`timescale 1ns/1ps

module ispm_scan_checker #(
  parameter int CHAINS = 2
) (
  output logic              clk,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam real PERIOD_NS = 10.0;
  localparam int MARGIN = 32;
  localparam int REPORT_LIMIT = 8;

  string chains_file;
  int length [CHAINS];
  bit inverted [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  bit pattern [CHAINS][];
  int longest;
  int cycles;
  int failures;

  // chain lengths and polarity from the netlist trace
  task automatic read_chains();
    int file;
    int chain;
    int flops;
    int polarity;
    int lines;

    if (!$value$plusargs("chains=%s", chains_file))
      $fatal(1, "no +chains=FILE given");
    file = $fopen(chains_file, "r");
    if (file == 0)
      $fatal(1, "cannot read %s", chains_file);
    for (int chain = 0; chain < CHAINS; chain++)
      length[chain] = -1;
    lines = 0;
    while ($fscanf(file, "%d %d %d", chain, flops, polarity) == 3) begin
      if (chain < 0 || chain >= CHAINS)
        $fatal(1, "%s names chain %0d, the design has %0d", chains_file, chain, CHAINS);
      length[chain] = flops;
      inverted[chain] = polarity[0];
      lines++;
    end
    $fclose(file);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1)
        $fatal(1, "%s gives chain %0d no flops", chains_file, chain);
      longest = length[chain] > longest ? length[chain] : longest;
    end
    if (lines != CHAINS)
      $fatal(1, "%s has %0d lines for %0d chains", chains_file, lines, CHAINS);
  endtask

  // Each chain gets a walking one, an alternating pattern and a pseudo-random
  // one, each as long as the longest chain plus a margin, then zeros until the
  // last bit is out. The one and the phase are offset by the chain index, so
  // that two chains swapped or shorted do not match.
  task automatic build_patterns();
    int span;
    logic [31:0] lfsr;

    span = longest + MARGIN;
    cycles = 3 * span + longest;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles];
      lfsr = 32'h1234_5679 + 32'(chain) * 32'h9e37_79b9;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (cycle < span) begin
          pattern[chain][cycle] = cycle == chain;
        end else if (cycle < 2 * span) begin
          pattern[chain][cycle] = (cycle + chain) % 2;
        end else if (cycle < 3 * span) begin
          lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
          pattern[chain][cycle] = lfsr[0];
        end else begin
          pattern[chain][cycle] = 1'b0;
        end
      end
    end
  endtask

  // After rising edge n the last flop of a chain of L flops holds the bit
  // that entered at edge n-L+1, inverted once for each inversion on the way.
  task automatic compare(input int cycle);
    int first;
    logic expected;

    for (int chain = 0; chain < CHAINS; chain++) begin
      first = cycle - length[chain] + 1;
      if (first >= 0) begin
        expected = pattern[chain][first] ^ inverted[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= REPORT_LIMIT)
            $display("SCAN MISMATCH chain %0d shift %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
        end
      end
    end
  endtask

  initial begin
    clk = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    read_chains();
    build_patterns();

    // shift
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern[chain][0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD_NS / 2) clk = 1'b1;
      #(PERIOD_NS / 2) clk = 1'b0;
      compare(cycle);
      if (cycle + 1 < cycles)
        for (int chain = 0; chain < CHAINS; chain++)
          scan_in[chain] = pattern[chain][cycle + 1];
    end

    // results
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %5d flops, %s, %0d bits checked, %0d mismatches", chain, length[chain],
               inverted[chain] ? "inverting" : "not inverting", checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] < 3 * MARGIN)
        failures++;
    end
    $display("%0d chains, %0d shift cycles at %.0f ns", CHAINS, cycles, PERIOD_NS);
    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL %0d of %0d chains", failures, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
