// Scan shift driver and checker
`timescale 1ns/1ps

module scan_shift #(
  parameter int    CHAINS = 1,
  parameter string NAME = "scan"
) (
  output logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam real HALF = 20.0;
  localparam int  PATTERN = 128;
  localparam int  MAX_CYCLES = 4096;

  int          expected [CHAINS];
  logic        sent [MAX_CYCLES][CHAINS];
  logic        seen [MAX_CYCLES][CHAINS];
  int          cycles;
  int          failures = 0;

  initial begin
    string lengths;
    int    file;
    int    chain;
    int    length;
    int    longest;

    longest = 0;
    clock = 1'b0;
    scan_in = '0;

    // Read the expected length of every chain
    foreach (expected[index]) expected[index] = -1;
    if (!$value$plusargs("lengths=%s", lengths)) begin
      $error("%s: no +lengths=FILE given", NAME);
      $finish;
    end
    file = $fopen(lengths, "r");
    if (file == 0) begin
      $error("%s: cannot read %s", NAME, lengths);
      $finish;
    end
    while ($fscanf(file, "%d %d", chain, length) == 2) begin
      if (chain >= 0 && chain < CHAINS) expected[chain] = length;
    end
    $fclose(file);
    foreach (expected[index]) begin
      if (expected[index] < 0) begin
        $display("%s: chain %0d has no expected length", NAME, index);
        failures++;
      end else if (expected[index] > longest) begin
        longest = expected[index];
      end
    end
    cycles = longest + PATTERN;
    if (cycles > MAX_CYCLES) begin
      $error("%s: a chain of %0d flops is longer than the bench allows", NAME, longest);
      $finish;
    end

    // Shift random bits in, and sample the outputs before each rising edge
    $display("%s: shifting %0d cycles through %0d chains, the longest %0d flops", NAME, cycles, CHAINS, longest);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int index = 0; index < CHAINS; index++) begin
        scan_in[index] = 1'($urandom);
        sent[cycle][index] = scan_in[index];
      end
      #(HALF);
      for (int index = 0; index < CHAINS; index++) seen[cycle][index] = scan_out[index];
      clock = 1'b1;
      #(HALF);
      clock = 1'b0;
      if (cycle % 200 == 199) $display("%s: %0d cycles shifted", NAME, cycle + 1);
    end

    // Find where the pattern comes out of each chain
    for (int index = 0; index < CHAINS; index++) begin
      int first;
      int wrong;
      first = -1;
      wrong = 0;
      for (int cycle = 0; cycle < cycles && first < 0; cycle++) begin
        if (!$isunknown(seen[cycle][index])) first = cycle;
      end
      if (first < 0) begin
        $display("%s: chain %0d FAIL, nothing known came out in %0d cycles (expected %0d)",
                 NAME, index, cycles, expected[index]);
        failures++;
        continue;
      end
      for (int cycle = first; cycle < cycles; cycle++) begin
        if (seen[cycle][index] !== sent[cycle - first][index]) wrong++;
      end
      if (wrong > 0) begin
        $display("%s: chain %0d FAIL, %0d of %0d bits differ from the pattern sent %0d cycles earlier",
                 NAME, index, wrong, cycles - first, first);
        failures++;
      end else if (first != expected[index]) begin
        $display("%s: chain %0d FAIL, pattern out after %0d cycles, expected %0d",
                 NAME, index, first, expected[index]);
        failures++;
      end else begin
        $display("%s: chain %0d pattern out after %0d cycles, as expected", NAME, index, first);
      end
    end

    $display("%s: %0d of %0d chains failed", NAME, failures, CHAINS);
    if (failures == 0) begin
      $display("%s: PASS", NAME);
    end else begin
      $error("%s: FAIL", NAME);
    end
    $finish;
  end

endmodule
