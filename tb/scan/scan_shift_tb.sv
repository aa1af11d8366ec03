// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  import scan_level_pkg::*;

  // Stream layout
  // Each chain sees all ones, then all zeros, then a single one in zeros. The single one enters
  // chain c at cycle WALK_START + c, so a chain fed from another chain's scan_in shows it late.
  localparam int SEGMENT = MAX_LENGTH + 4;
  localparam int WALK_START = 2 * SEGMENT;
  localparam int CYCLES = 3 * SEGMENT + CHAINS;
  localparam int PATTERNS = 3;
  localparam string PATTERN_NAME [PATTERNS] = '{"all ones", "all zeros", "walking one"};

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  int errors [CHAINS][PATTERNS];
  int first_cycle [CHAINS][PATTERNS];
  logic first_value [CHAINS][PATTERNS];
  int arrival [CHAINS];
  int failed_chains;

  scan_dut u_dut (
    .clock(clock),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  function automatic logic stimulus(int chain, int cycle);
    if (cycle < SEGMENT) return 1'b1;
    if (cycle < WALK_START) return 1'b0;
    return cycle == WALK_START + chain;
  endfunction

  function automatic int pattern_of(int cycle);
    if (cycle < SEGMENT) return 0;
    if (cycle < WALK_START) return 1;
    return 2;
  endfunction

  // Compare one scan_out bit with the bit shifted in LENGTH cycles earlier
  task automatic check(int chain, int cycle, logic value);
    int source;
    int pattern;
    logic expected;
    if (cycle < LENGTH[chain]) return;
    source = cycle - LENGTH[chain];
    pattern = pattern_of(source);
    expected = stimulus(chain, source) ^ INVERT[chain];
    if (value !== expected) begin
      if (errors[chain][pattern] == 0) begin
        first_cycle[chain][pattern] = cycle;
        first_value[chain][pattern] = value;
      end
      errors[chain][pattern]++;
    end
    if (pattern == 2 && arrival[chain] < 0 && value === !INVERT[chain])
      arrival[chain] = cycle - (WALK_START + chain);
  endtask

  initial begin
    foreach (arrival[chain]) arrival[chain] = -1;
    $display("scan: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, MAX_LENGTH, CYCLES);

    // Drive at 1 ns, sample at 4 ns, rise at 5 ns and fall at 10 ns of each cycle
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle == 0 || cycle == SEGMENT || cycle == WALK_START)
        $display("scan: cycle %0d, shifting %s", cycle, PATTERN_NAME[pattern_of(cycle)]);
      #1;
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stimulus(chain, cycle);
      #3;
      for (int chain = 0; chain < CHAINS; chain++)
        check(chain, cycle, scan_out[chain]);
      #1 clock = 1'b1;
      #5 clock = 1'b0;
      if (cycle % 500 == 499)
        $display("scan: cycle %0d of %0d", cycle + 1, CYCLES);
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      string verdict;
      int chain_errors;
      chain_errors = 0;
      verdict = "";
      for (int pattern = 0; pattern < PATTERNS; pattern++) begin
        chain_errors += errors[chain][pattern];
        if (errors[chain][pattern] != 0)
          verdict = {verdict, $sformatf(" %s: %0d wrong bits, the first at cycle %0d (%b);",
                                        PATTERN_NAME[pattern], errors[chain][pattern],
                                        first_cycle[chain][pattern], first_value[chain][pattern])};
      end
      if (arrival[chain] != LENGTH[chain])
        verdict = {verdict, arrival[chain] < 0 ? " walking one never arrived" :
                   $sformatf(" walking one arrived after %0d shifts", arrival[chain])};
      if (chain_errors == 0 && arrival[chain] == LENGTH[chain]) begin
        $display("scan: chain %0d PASS length %0d", chain, LENGTH[chain]);
      end else begin
        $display("scan: chain %0d FAIL length %0d:%s", chain, LENGTH[chain], verdict);
        failed_chains++;
      end
    end

    if (failed_chains == 0) $display("SCAN PASS");
    else $display("SCAN FAIL %0d of %0d chains", failed_chains, CHAINS);
    $finish;
  end

endmodule
