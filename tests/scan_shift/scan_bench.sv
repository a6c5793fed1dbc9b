// Scan shift bench

`timescale 1ps / 1ps

module scan_bench;

  `include "chains_params.svh"

  localparam int PERIOD = 5000;
  localparam int QUARTER = PERIOD / 4;
  localparam int STROBE_LEAD = 250;
  localparam int MARGIN = 16;
  localparam int FILL = MAX_LENGTH + MARGIN;
  localparam int WINDOW = 2 * MAX_LENGTH + MARGIN;
  localparam int MAX_CYCLES = FILL + WINDOW;
  localparam int REPORT_LIMIT = 5;
  localparam int PATTERNS = 8;

  typedef enum {SHIFT, IDLE, CAPTURE} cycle_kind;
  typedef enum {RANDOM, ZEROS, ONES} pattern_kind;

  logic [3:0]                 scan_clock;
  logic                       test_mode;
  logic                       scan_en;
  logic                       reset_n;
  logic [SCAN_BITS-1:0]       scan_in;
  wire  [SCAN_BITS-1:0]       scan_out;
  logic [FUNCTIONAL_BITS-1:0] functional_in;

  wire  [FLOPS-1:0]           flop_d;
  wire  [FLOPS-1:0]           flop_qn;
  wire  [FLOPS-1:0]           flop_clock;
  wire  [FLOPS-1:0]           flop_gate;

  `include "chains_dut.svh"

  bit stimulus [SCAN_BITS][MAX_CYCLES];
  bit response [SCAN_BITS][MAX_CYCLES];
  logic [FLOPS-1:0]           data_before;
  logic [FLOPS-1:0]           state_before;
  logic [FLOPS-1:0]           clock_before;
  logic [FLOPS-1:0]           gate_before;
  logic [FLOPS-1:0]           clock_after;
  logic [FLOPS-1:0]           captured;
  logic [FLOPS-1:0]           ever_open;
  logic [SCAN_BITS-1:0]       last_out;
  int flushed_length [SCAN_BITS];
  int flush_errors [SCAN_BITS];
  int capture_errors [SCAN_BITS];
  int edge_errors [SCAN_BITS];
  int problems;

  // Read scan_out and drive scan_in of one group's chains
  // Only the previous group has had a rising edge since the last strobe, so the scan_out bits of every
  // other group must be unchanged.
  task automatic strobe(input int group, input int cycle);
    for (int chain = 0; chain < SCAN_BITS; chain++) begin
      if (CHAIN_GROUP[chain] == group) begin
        response[chain][cycle] = scan_out[chain];
        scan_in[chain] = stimulus[chain][cycle];
      end
      if (cycle > 0 || group > 0) begin
        if (CHAIN_GROUP[chain] != (group + 3) % 4 && scan_out[chain] != last_out[chain]) begin
          edge_errors[chain]++;
        end
      end
    end
    last_out = scan_out;
  endtask

  // Run one scan period from the last rising edge of group 3
  // Group g rises at g quarters, and the group that rose two quarters earlier falls at the same instant.
  // Each group is strobed a little ahead of its own edge, as a tester does. scan_en changes only in an
  // idle period, a quarter period away from any edge.
  task automatic run_cycle(input cycle_kind kind, input int cycle, input logic enable);
    for (int group = 0; group < 4; group++) begin
      #(QUARTER - STROBE_LEAD);
      if (kind == SHIFT) begin
        strobe(group, cycle);
      end
      if (kind == IDLE && group == 2) begin
        scan_en = enable;
      end
      if (kind == CAPTURE && group == 1) begin
        clock_after = flop_clock;
      end
      #STROBE_LEAD;
      scan_clock[(group + 2) % 4] = 1'b0;
      if (kind == SHIFT || (kind == CAPTURE && group == 0)) begin
        scan_clock[group] = 1'b1;
      end
    end
  endtask

  task automatic shift(input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      run_cycle(SHIFT, cycle, 1'b1);
    end
  endtask

  // Choose the bits that leave every flop of a chain in the given state after WINDOW cycles
  // The bit shifted in at cycle c ends in flop WINDOW - 1 - c, inverted on the way as often as the
  // chain's own parity says.
  task automatic make_pattern(input pattern_kind kind);
    for (int chain = 0; chain < SCAN_BITS; chain++) begin
      for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
        int position;
        stimulus[chain][cycle] = 1'($urandom);
        response[chain][cycle] = 1'b0;
        position = WINDOW - 1 - cycle;
        if (kind != RANDOM && position >= 0 && position < CHAIN_LENGTH[chain]) begin
          stimulus[chain][cycle] = (kind == ONES) ^ CHAIN_PARITY[chain]
                                   ^ OUT_PARITY[CHAIN_START[chain] + position];
        end
      end
    end
  endtask

  // Compare what left each chain with what entered it one chain length earlier
  task automatic check_flush(input string phase);
    for (int chain = 0; chain < SCAN_BITS; chain++) begin
      int errors;
      errors = 0;
      if (CHAIN_LENGTH[chain] == 0) begin
        continue;
      end
      for (int cycle = CHAIN_LENGTH[chain]; cycle < WINDOW; cycle++) begin
        if (response[chain][cycle] != (stimulus[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_PARITY[chain])) begin
          errors++;
        end
      end
      if (errors > 0) begin
        $display("scan: chain %0d: %0d of %0d bits wrong in the %s flush", chain, errors,
                 WINDOW - CHAIN_LENGTH[chain], phase);
      end
      flush_errors[chain] += errors;
    end
  endtask

  // Flush a single one through chains of zeros and count the cycles it takes
  task automatic measure_lengths();
    for (int chain = 0; chain < SCAN_BITS; chain++) begin
      for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
        stimulus[chain][cycle] = cycle == FILL;
      end
    end
    $display("scan: flushing a marker through every chain (%0d cycles)", MAX_CYCLES);
    shift(MAX_CYCLES);
    for (int chain = 0; chain < SCAN_BITS; chain++) begin
      bit baseline;
      int changes;
      baseline = response[chain][FILL];
      changes = 0;
      flushed_length[chain] = -1;
      for (int cycle = FILL + 1; cycle < MAX_CYCLES; cycle++) begin
        if (response[chain][cycle] != baseline) begin
          changes++;
          if (flushed_length[chain] < 0) begin
            flushed_length[chain] = cycle - FILL;
          end
        end
      end
      if (changes != 1) begin
        $display("scan: chain %0d: the marker came out as %0d changed bits", chain, changes);
        flushed_length[chain] = -1;
      end
    end
  endtask

  // Capture with a quiet period on each side, in which scan_en changes
  // A flop must take D if every clock gate ahead of it was open at the end of the quiet period, and
  // must keep its state otherwise. Its clock pin must pulse exactly when it takes D.
  task automatic capture();
    int clocked;
    int held;
    run_cycle(IDLE, 0, 1'b1);
    run_cycle(IDLE, 0, 1'b0);
    clock_before = flop_clock;
    gate_before = flop_gate;
    ever_open |= flop_gate;
    data_before = flop_d;
    state_before = ~flop_qn;
    run_cycle(CAPTURE, 0, 1'b0);
    run_cycle(IDLE, 0, 1'b1);

    clocked = 0;
    held = 0;
    for (int chain = 0; chain < SCAN_BITS; chain++) begin
      int reported;
      reported = 0;
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        int index;
        index = CHAIN_START[chain] + position;
        if (clock_before[index] || clock_after[index] != gate_before[index]) begin
          if (reported < REPORT_LIMIT) begin
            $display("scan: capture mismatch chain %0d position %0d clock pin %b then %b with gates %0s", chain,
                     position, clock_before[index], clock_after[index], gate_before[index] ? "open" : "closed");
            reported++;
          end
          capture_errors[chain]++;
        end
        if (gate_before[index]) begin
          captured[index] = data_before[index];
          clocked++;
        end else begin
          captured[index] = state_before[index];
          held++;
        end
      end
    end
    $display("scan: capture, %0d flops clocked, %0d held by closed clock gates", clocked, held);
    if (clocked == 0) begin
      $display("scan: the capture pulse reached no flop");
      problems++;
    end
  endtask

  // Compare the first bits out of each chain with the captured states, last flop first
  task automatic check_capture();
    for (int chain = 0; chain < SCAN_BITS; chain++) begin
      int reported;
      reported = 0;
      for (int cycle = 0; cycle < CHAIN_LENGTH[chain]; cycle++) begin
        int position;
        int index;
        position = CHAIN_LENGTH[chain] - 1 - cycle;
        index = CHAIN_START[chain] + position;
        if (response[chain][cycle] != (captured[index] ^ OUT_PARITY[index])) begin
          capture_errors[chain]++;
          if (reported < REPORT_LIMIT) begin
            $display("scan: capture mismatch chain %0d position %0d", chain, position);
            reported++;
          end
        end
      end
    end
  endtask

  task automatic randomize_inputs();
    for (int index = 0; index < FUNCTIONAL_BITS; index++) begin
      functional_in[index] = 1'($urandom);
    end
  endtask

  // Hold the stimulus to the protocol: scan_en changes at least 2.5 ns before the next scan clock edge,
  // which the capture constraints' multicycle on scan_en rests on
  longint enable_setup = 2500;
  longint enable_change = 0;
  logic [3:0] clock_seen = '0;

  initial void'($value$plusargs("enable_setup=%d", enable_setup));

  always @(scan_en) enable_change = $time;

  always @(scan_clock) begin
    if ((scan_clock & ~clock_seen) != '0 && $time - enable_change < enable_setup) begin
      $display("scan: scan_en changed %0d ps before a scan clock edge, under %0d ps", $time - enable_change,
               enable_setup);
      problems++;
    end
    clock_seen = scan_clock;
  end

  task automatic run_test();
    pattern_kind patterns [PATTERNS] = '{RANDOM, ZEROS, ONES, RANDOM, RANDOM, RANDOM, RANDOM, RANDOM};
    int seed;
    int failed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    problems = PROBLEMS;
    ever_open = '0;

    // Enter test mode with the reset released
    test_mode = 1'b1;
    scan_en = 1'b1;
    reset_n = 1'b1;
    scan_clock = '0;
    scan_in = '0;
    randomize_inputs();
    $display("scan: %s, %0d chains, %0d flops traced, %0d shift groups, seed %0d",
             LEVEL, SCAN_BITS, FLOPS, GROUPS, seed);
    #(3 * QUARTER);

    measure_lengths();

    // Load the first pattern, capture, and shift each capture out while the next pattern goes in
    // The functional inputs take new values with each pattern and hold them through its capture.
    make_pattern(patterns[0]);
    $display("scan: loading pattern 1 of %0d (%s, %0d cycles)", PATTERNS, patterns[0].name(), WINDOW);
    shift(WINDOW);
    check_flush("load");
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      capture();
      randomize_inputs();
      if (pattern < PATTERNS - 1) begin
        make_pattern(patterns[pattern + 1]);
        $display("scan: unloading pattern %0d while loading pattern %0d (%s)", pattern + 1, pattern + 2,
                 patterns[pattern + 1].name());
      end else begin
        make_pattern(RANDOM);
        $display("scan: unloading pattern %0d", pattern + 1);
      end
      shift(WINDOW);
      check_flush("unload");
      check_capture();
    end

    // Report every chain
    $display("scan: %0d flops had a closed clock gate in every capture, so only their hold was checked",
             FLOPS - $countones(ever_open));
    failed = 0;
    $display("scan: chain group traced flushed flush  edges  capture result");
    for (int chain = 0; chain < SCAN_BITS; chain++) begin
      bit pass;
      pass = CHAIN_LENGTH[chain] > 0 && flushed_length[chain] == CHAIN_LENGTH[chain]
             && flush_errors[chain] == 0 && edge_errors[chain] == 0 && capture_errors[chain] == 0;
      failed += pass ? 0 : 1;
      $display("scan: %5d %5d %6d %7d %-6s %-6s %-7s %s %s", chain, CHAIN_GROUP[chain], CHAIN_LENGTH[chain],
               flushed_length[chain], CHAIN_LENGTH[chain] == 0 ? "-" : flush_errors[chain] == 0 ? "pass" : "FAIL",
               edge_errors[chain] == 0 ? "pass" : "FAIL",
               CHAIN_LENGTH[chain] == 0 ? "-" : capture_errors[chain] == 0 ? "pass" : "FAIL",
               pass ? "PASS" : "FAIL", CHAIN_NOTE[chain]);
    end
    if (failed == 0 && problems == 0) begin
      $display("SCAN PASS %0d chains", SCAN_BITS);
    end else begin
      $display("SCAN FAIL %0d of %0d chains failed, %0d other problems", failed, SCAN_BITS, problems);
    end
    $finish;
  endtask

  initial begin
    run_test();
  end

endmodule
