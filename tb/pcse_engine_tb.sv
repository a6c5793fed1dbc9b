// Chien search engine testbench

`timescale 1ns/1ps

module pcse_engine_tb;

  import pcse_pkg::*;

  localparam int FIELD_ORDER = (1 << SYMBOL_BITS) - 1;
  localparam int FIRST_DATA = PARITY_POSITIONS;
  localparam int LAST_DATA = CODE_POSITIONS - 1;
  localparam int PACKET_BITS = LOCATOR_BEATS * BEAT_BITS;
  localparam int SEARCH_CYCLES = CONTEXTS * VISITS;
  localparam int RESET_CYCLES = 16;
  localparam int ERROR_LIMIT = 10;

  // Cuts of the reset run, in cycles after four times the visit number from the end of the data. A visit's
  // roots reach the merge about seven cycles after that, which the cuts span.
  localparam int CUT_FIRST = 4;
  localparam int CUT_LAST = 11;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [NP-1:0] scan_in = '0;
  logic [NP-1:0] scan_out;
  logic loc_valid = 1'b0;
  logic loc_ready;
  logic [BEAT_BITS-1:0] loc_data = '0;
  logic loc_last = 1'b0;
  logic din_valid = 1'b0;
  logic din_ready;
  logic [BEAT_BITS-1:0] din_data = '0;
  logic din_last = 1'b0;
  logic din_free;
  logic dout_valid;
  logic dout_ready = 1'b0;
  logic [BEAT_BITS-1:0] dout_data;
  logic dout_last;
  logic [TAG_BITS-1:0] dout_tag;
  logic [COUNT_BITS-1:0] dout_errors;
  logic dout_uncorrectable;
  logic dout_over_threshold;

  pcse_engine dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .loc_valid          (loc_valid),
    .loc_ready          (loc_ready),
    .loc_data           (loc_data),
    .loc_last           (loc_last),
    .din_valid          (din_valid),
    .din_ready          (din_ready),
    .din_data           (din_data),
    .din_last           (din_last),
    .din_free           (din_free),
    .dout_valid         (dout_valid),
    .dout_ready         (dout_ready),
    .dout_data          (dout_data),
    .dout_last          (dout_last),
    .dout_tag           (dout_tag),
    .dout_errors        (dout_errors),
    .dout_uncorrectable (dout_uncorrectable),
    .dout_over_threshold(dout_over_threshold)
  );

  // Clock
  real period_ns = 0.909;
  int period_ps = 909;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    forever begin
      #((period_ps / 2) / 1000.0) clk = 1'b1;
      #((period_ps - period_ps / 2) / 1000.0) clk = 1'b0;
    end
  end

  // Run status
  string test_name = "stalls";
  int seed = 1;
  int errors = 0;
  string first_reason = "";
  int cycle = 0;
  int cycle_limit = 0;
  int progress_cycle = 0;

  function automatic void fail(string reason);
    errors++;
    if (errors == 1) first_reason = reason;
    $display("ERROR cycle %0d: %s", cycle, reason);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL %s", first_reason);
      $finish;
    end
  endfunction

  function automatic void stop_run(string reason);
    $display("ERROR cycle %0d: %s", cycle, reason);
    if (errors == 0) first_reason = reason;
    $display("BENCH FAIL %s", first_reason);
    $finish;
  endfunction

  // GF(2^14) tables
  logic [SYMBOL_BITS-1:0] field_exp [0:FIELD_ORDER-1];
  int field_log [0:FIELD_ORDER];

  function automatic void field_setup();
    logic [SYMBOL_BITS:0] element;
    element = 1;
    for (int i = 0; i < FIELD_ORDER; i++) begin
      if (i > 0 && element == 1) stop_run($sformatf("field polynomial is not primitive, alpha^%0d = 1", i));
      field_exp[i] = element[SYMBOL_BITS-1:0];
      field_log[element[SYMBOL_BITS-1:0]] = i;
      element = element << 1;
      if (element[SYMBOL_BITS]) element = element ^ {1'b1, FIELD_POLY};
    end
  endfunction

  function automatic logic [SYMBOL_BITS-1:0] field_multiply(logic [SYMBOL_BITS-1:0] a, logic [SYMBOL_BITS-1:0] b);
    if (a == '0 || b == '0) return '0;
    return field_exp[(field_log[a] + field_log[b]) % FIELD_ORDER];
  endfunction

  // Error positions of the sector being built
  int chosen[$];

  function automatic void choose(int position);
    foreach (chosen[i]) if (chosen[i] == position) return;
    if (chosen.size() < T_MAX) chosen.push_back(position);
  endfunction

  function automatic void choose_random(int count, int low, int high);
    while (chosen.size() < count) choose($urandom_range(high, low));
  endfunction

  // Sectors in the order that the engine takes them
  logic [TAG_BITS-1:0] sector_tag[$];
  int sector_found[$];
  bit sector_uncorrectable[$];
  bit sector_over[$];
  logic [DATA_BITS-1:0] sector_expected[$];
  int tag_count = 0;
  int tag_base = 0;
  int sent = 0;
  int completed = 0;

  // Driver queues, and locators held back while their data goes in
  logic [BEAT_BITS-1:0] loc_queue_data[$];
  bit loc_queue_last[$];
  logic [BEAT_BITS-1:0] din_queue_data[$];
  bit hold_locators = 1'b0;
  logic [BEAT_BITS-1:0] loc_held[$];

  // Queue one locator and its sector for the chosen positions
  function automatic void push_sector(int degree, int threshold);
    logic [SYMBOL_BITS-1:0] lambda [0:T_MAX];
    logic [SYMBOL_BITS-1:0] location;
    logic [PACKET_BITS-1:0] vector;
    logic [DATA_BITS-1:0] raw;
    logic [DATA_BITS-1:0] expected;
    logic [TAG_BITS-1:0] tag;
    bit uncorrectable;

    // Build the locator from its roots
    foreach (lambda[k]) lambda[k] = '0;
    lambda[0] = 1;
    foreach (chosen[i]) begin
      location = field_exp[chosen[i] % FIELD_ORDER];
      for (int k = T_MAX; k >= 1; k--) lambda[k] = lambda[k] ^ field_multiply(location, lambda[k-1]);
    end

    // Lay out the engine's five beats
    tag_count++;
    tag = TAG_BITS'(tag_base + tag_count * 40503);
    vector = '0;
    vector[639:636] = TYPE_LOCATOR;
    vector[635:620] = tag;
    vector[619:614] = DEGREE_BITS'(degree);
    vector[613:608] = THRESHOLD_BITS'(threshold);
    for (int k = 1; k <= T_MAX; k++) vector[591 - 14 * (k - 1) -: 14] = lambda[k];
    for (int b = 0; b < LOCATOR_BEATS; b++) begin
      if (hold_locators) begin
        loc_held.push_back(vector[PACKET_BITS - 1 - BEAT_BITS * b -: BEAT_BITS]);
      end else begin
        loc_queue_data.push_back(vector[PACKET_BITS - 1 - BEAT_BITS * b -: BEAT_BITS]);
        loc_queue_last.push_back(b == LOCATOR_BEATS - 1);
      end
    end

    // Raw data and the sector expected back
    for (int i = 0; i < DATA_BITS / 32; i++) raw[32 * i +: 32] = $urandom;
    for (int b = 0; b < SECTOR_BEATS; b++) din_queue_data.push_back(raw[DATA_BITS - BEAT_BITS * (b + 1) +: BEAT_BITS]);
    expected = raw;
    if (degree <= T_MAX) begin
      foreach (chosen[i]) if (chosen[i] >= FIRST_DATA && chosen[i] <= LAST_DATA) expected[chosen[i] - FIRST_DATA] ^= 1'b1;
    end

    sector_tag.push_back(tag);
    sector_found.push_back(chosen.size());
    uncorrectable = degree > T_MAX || degree != chosen.size();
    sector_uncorrectable.push_back(uncorrectable);
    sector_over.push_back(uncorrectable || chosen.size() >= threshold);
    sector_expected.push_back(expected);
    sent++;
  endfunction

  // Driver settings
  int loc_gap_percent = 0;
  int loc_gap_longest = 1;
  int din_gap_percent = 0;
  int din_gap_longest = 1;
  int dout_ready_percent = 100;

  // Driver state
  bit loc_busy = 1'b0;
  int loc_gap = 0;
  bit din_busy = 1'b0;
  int din_gap = 0;
  int din_beat = 0;
  int out_beat = 0;
  bit stalled_before = 1'b0;
  logic [BEAT_BITS+TAG_BITS+COUNT_BITS+2:0] held_before;

  // Reset edges, where edge n is the n-th rising edge of clk that samples rst_n at its new level. The ports
  // read at an edge hold their values from after the edge before.
  bit reset_armed = 1'b0;
  bit reset_reported = 1'b0;
  int reset_edges = 0;
  int release_edges = 0;
  logic [4:0] rest_ports = '0;
  logic [4:0] fall_ports = '0;
  logic [4:0] release_ports = '0;

  // Direct drive of the inputs, one beat after another, for the reset_ready run
  bit direct = 1'b0;
  bit direct_data = 1'b0;

  function automatic int draw_gap(int percent, int longest);
    if (percent == 0 || $urandom_range(99, 0) >= percent) return 0;
    return $urandom_range(longest, 1);
  endfunction

  // Drive locator beats with gaps inside a packet, since the staging register can stall any beat
  task automatic drive_locators();
    if (loc_valid && loc_ready) begin
      progress_cycle = cycle;
      loc_busy = 1'b0;
      loc_gap = draw_gap(loc_gap_percent, loc_gap_longest);
    end
    if (!loc_busy) begin
      if (loc_gap > 0) begin
        loc_gap--;
      end else if (loc_queue_data.size() > 0) begin
        loc_data <= loc_queue_data.pop_front();
        loc_last <= loc_queue_last.pop_front();
        loc_busy = 1'b1;
      end
    end
    loc_valid <= loc_busy;
    if (!loc_busy) begin
      loc_data <= {$urandom, $urandom, $urandom, $urandom};
      loc_last <= 1'($urandom);
    end
  endtask

  // Drive data beats, and start a sector only while din_free is high
  task automatic drive_data();
    if (din_valid && din_ready) begin
      progress_cycle = cycle;
      din_busy = 1'b0;
      din_beat = (din_beat + 1) % SECTOR_BEATS;
      din_gap = draw_gap(din_gap_percent, din_gap_longest);
    end
    if (!din_busy) begin
      if (din_gap > 0) begin
        din_gap--;
      end else if (din_queue_data.size() > 0 && (din_beat != 0 || din_free)) begin
        din_data <= din_queue_data.pop_front();
        din_last <= din_beat == SECTOR_BEATS - 1;
        din_busy = 1'b1;
      end
    end
    din_valid <= din_busy;
    if (!din_busy) begin
      din_data <= {$urandom, $urandom, $urandom, $urandom};
      din_last <= 1'($urandom);
    end
  endtask

  // Check that the ports take nothing from the cycle after the first edge that samples rst_n low, which is
  // when the engine's own reset register has fallen
  task automatic check_reset_edges();
    if (!rst_n) begin
      reset_edges++;
      release_edges = 0;
      if (reset_edges == 1) reset_reported = 1'b0;
      if (reset_edges == 1) rest_ports = {loc_valid, loc_ready, din_valid, din_ready, din_free};
      if (reset_edges == 2) fall_ports = {loc_valid, loc_ready, din_valid, din_ready, din_free};
      if (!reset_armed || reset_edges < 2 || reset_reported) return;
      if ((loc_valid && loc_ready) || (din_valid && din_ready)) begin
        fail($sformatf("beat taken at edge %0d of the reset, after the engine's reset register fell (loc %b%b, din %b%b)",
                       reset_edges, loc_valid, loc_ready, din_valid, din_ready));
        reset_reported = 1'b1;
      end else if (loc_ready || din_ready || din_free) begin
        fail($sformatf("ready high after edge %0d of the reset (loc_ready %b din_ready %b din_free %b)", reset_edges - 1,
                       loc_ready, din_ready, din_free));
        reset_reported = 1'b1;
      end
      return;
    end

    release_edges++;
    reset_edges = 0;
    if (release_edges == 3) release_ports = {loc_valid, loc_ready, din_valid, din_ready, din_free};
    if (!reset_armed || release_edges > 2 || reset_reported) return;
    if (loc_ready || din_ready || din_free) begin
      fail($sformatf("ready high after edge %0d of the release, before the engine left reset (loc_ready %b din_ready %b din_free %b)",
                     release_edges - 1, loc_ready, din_ready, din_free));
      reset_reported = 1'b1;
    end
  endtask

  // Offer a new beat on each input after every transfer. The run keeps to the first four beats of a locator,
  // so loc_last stays low.
  task automatic drive_direct();
    if (loc_valid && loc_ready) begin
      progress_cycle = cycle;
      loc_data <= {$urandom, $urandom, $urandom, $urandom};
    end
    if (din_valid && din_ready) begin
      progress_cycle = cycle;
      din_data <= {$urandom, $urandom, $urandom, $urandom};
    end
    loc_valid <= 1'b1;
    loc_last <= 1'b0;
    din_valid <= direct_data;
    din_last <= 1'b0;
  endtask

  // Check each output beat against its sector, which leaves in the order it came in
  task automatic watch_output();
    logic [BEAT_BITS-1:0] expected;
    logic [BEAT_BITS+TAG_BITS+COUNT_BITS+2:0] held;

    held = {dout_data, dout_last, dout_tag, dout_errors, dout_uncorrectable, dout_over_threshold};
    if (stalled_before && (!dout_valid || held != held_before))
      fail("dout_* changed while dout_ready was low");
    stalled_before = dout_valid && !dout_ready;
    held_before = held;
    if (!(dout_valid && dout_ready)) return;

    progress_cycle = cycle;
    if (completed >= sent) begin
      fail($sformatf("sector with tag %h out, but only %0d were sent", dout_tag, sent));
      return;
    end
    if (out_beat == 0 && (dout_tag != sector_tag[completed] || dout_errors != COUNT_BITS'(sector_found[completed]) ||
                          dout_uncorrectable != sector_uncorrectable[completed] ||
                          dout_over_threshold != sector_over[completed]))
      fail($sformatf("sector %0d: tag %h errors %0d uncorrectable %b over_threshold %b, expected %h %0d %b %b",
                     completed, dout_tag, dout_errors, dout_uncorrectable, dout_over_threshold,
                     sector_tag[completed], sector_found[completed], sector_uncorrectable[completed],
                     sector_over[completed]));
    expected = sector_expected[completed][DATA_BITS - BEAT_BITS * (out_beat + 1) +: BEAT_BITS];
    if (dout_data != expected)
      fail($sformatf("sector %0d beat %0d: data %h expected %h", completed, out_beat, dout_data, expected));
    if (dout_last != (out_beat == SECTOR_BEATS - 1))
      fail($sformatf("sector %0d: dout_last %b on beat %0d", completed, dout_last, out_beat));

    if (out_beat == SECTOR_BEATS - 1) begin
      out_beat = 0;
      completed++;
      if (completed % 8 == 0) $display("[%0d] %0d sectors out", cycle, completed);
    end else begin
      out_beat++;
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    check_reset_edges();
    if (direct) begin
      drive_direct();
    end else if (rst_n) begin
      watch_output();
      drive_locators();
      drive_data();
      dout_ready <= $urandom_range(99, 0) < dout_ready_percent;
    end
    if (cycle_limit > 0 && cycle > cycle_limit)
      stop_run($sformatf("watchdog: run passed %0d cycles", cycle_limit));
    if (rst_n && completed < sent && cycle - progress_cycle > 2 * SEARCH_CYCLES)
      stop_run($sformatf("watchdog: no transfer for %0d cycles with %0d sectors outstanding",
                         cycle - progress_cycle, sent - completed));
  end

  task automatic step(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_done(string phase);
    while (completed < sent || loc_queue_data.size() > 0 || din_queue_data.size() > 0) step();
    $display("[%0d] %s done, %0d sectors out", cycle, phase, completed);
  endtask

  // Drop both streams and every sector in flight, and hold the reset for its minimum length
  task automatic engine_reset();
    rst_n = 1'b0;
    loc_valid = 1'b0;
    din_valid = 1'b0;
    loc_queue_data.delete();
    loc_queue_last.delete();
    din_queue_data.delete();
    loc_held.delete();
    sector_tag.delete();
    sector_found.delete();
    sector_uncorrectable.delete();
    sector_over.delete();
    sector_expected.delete();
    sent = 0;
    completed = 0;
    loc_busy = 1'b0;
    loc_gap = 0;
    din_busy = 1'b0;
    din_gap = 0;
    din_beat = 0;
    out_beat = 0;
    stalled_before = 1'b0;
    step(RESET_CYCLES);
    if (loc_ready || din_ready || din_free || dout_valid)
      fail($sformatf("engine not at reset values after %0d cycles (loc_ready %b din_ready %b din_free %b dout_valid %b)",
                     RESET_CYCLES, loc_ready, din_ready, din_free, dout_valid));
    rst_n = 1'b1;
    progress_cycle = cycle;
  endtask

  // Runs
  task automatic run_stalls();
    $display("[%0d] stalls: locators ahead of the data, with gaps inside each locator", cycle);
    loc_gap_percent = 40;
    loc_gap_longest = 3;
    din_gap_percent = 20;
    din_gap_longest = 4;
    dout_ready_percent = 80;
    for (int i = 0; i < 12; i++) begin
      chosen.delete();
      choose_random($urandom_range(T_MAX, 1), 0, LAST_DATA);
      push_sector(chosen.size(), $urandom_range(T_MAX, 0));
    end
    wait_done("locators ahead");

    // Corrections near the start of the data meet the drain of the same SRAM's other slot
    $display("[%0d] stalls: slow drains beside corrections in the other slot", cycle);
    dout_ready_percent = 10;
    for (int i = 0; i < 12; i++) begin
      chosen.delete();
      choose_random(T_MAX / 2, FIRST_DATA, FIRST_DATA + 400);
      choose_random(T_MAX, 0, LAST_DATA);
      push_sector(chosen.size(), 20);
    end
    wait_done("slow drains");

    $display("[%0d] stalls: degree and roots that differ", cycle);
    dout_ready_percent = 60;
    for (int i = 0; i < 4; i++) begin
      chosen.delete();
      choose_random($urandom_range(T_MAX - 1, 2), FIRST_DATA, LAST_DATA);
      push_sector(chosen.size() + (i % 2 == 0 ? 1 : -1), 32);
    end
    wait_done("root mismatch");
  endtask

  // A reset leaves the contexts' visit numbers and the idle array's last roots as they were. The next sectors
  // fill while the array is idle, and must come out clean. Sector A goes to context c and has one root in
  // each visit whose successor straddles two words, and a reset cuts its search just after one of the first
  // two such visits. Their words are the lower and the upper half of one beat, so one of them is filled
  // between two reads of the same word. Sector B then fills the same slot with the locators held back.
  task automatic run_reset();
    int targets[$];
    int next_index;
    int full_cycle;

    for (int visit = FIRST_DATA / POSITIONS; visit < VISITS - 1; visit++) begin
      next_index = (visit + 1) * POSITIONS - FIRST_DATA;
      if (next_index % 64 + POSITIONS > 64) targets.push_back(visit);
    end
    $display("[%0d] reset: cuts after visits %0d and %0d of each context", cycle, targets[0], targets[1]);
    cycle_limit = cycle + 2 * CONTEXTS * (CUT_LAST - CUT_FIRST + 1) * (SEARCH_CYCLES + CONTEXTS * targets[1] + 2000);

    for (int context_number = 0; context_number < CONTEXTS; context_number++) begin
      for (int target = 0; target < 2; target++) begin
        for (int cut = CUT_FIRST; cut <= CUT_LAST; cut++) begin
          // Reach context c from a reset, with sectors free of roots ahead of A
          engine_reset();
          for (int i = 0; i < context_number; i++) begin
            chosen.delete();
            push_sector(0, 32);
          end
          chosen.delete();
          for (int i = 0; i < targets.size() && chosen.size() < T_MAX; i++)
            choose(POSITIONS * targets[i] + POSITIONS - 1);
          push_sector(chosen.size(), 32);
          while (din_queue_data.size() > 0 || din_busy || loc_queue_data.size() > 0 || loc_busy) step();
          full_cycle = cycle;
          step(CONTEXTS * targets[target] + cut);
          engine_reset();

          // Fill up to B before any context starts
          hold_locators = 1'b1;
          for (int i = 0; i < context_number; i++) begin
            chosen.delete();
            push_sector(0, 32);
          end
          chosen.delete();
          choose_random($urandom_range(T_MAX, 1), 0, LAST_DATA);
          push_sector(chosen.size(), 32);
          hold_locators = 1'b0;
          while (din_queue_data.size() > 0 || din_busy) step();
          while (loc_held.size() > 0) begin
            loc_queue_data.push_back(loc_held.pop_front());
            loc_queue_last.push_back(loc_held.size() % LOCATOR_BEATS == 0);
          end
          wait_done($sformatf("context %0d, cut %0d cycles after the data", context_number,
                              cycle - full_cycle - RESET_CYCLES));
        end
      end
    end
  endtask

  // Inputs offered while rst_n falls and rises, at several phases of the clock. The last cuts leave the
  // data input idle, so that din_free is high when the reset arrives.
  task automatic run_reset_ready();
    localparam int CUTS = 9;
    real phases[3] = '{0.1, 0.5, 0.9};
    bit data_offered;

    for (int r = 0; r < CUTS; r++) begin
      engine_reset();
      step(4);

      // Offer the inputs to an idle engine, then pull rst_n low between two edges
      data_offered = r < 6;
      direct_data = data_offered;
      direct = 1'b1;
      step(r / 3 % 2);
      @(posedge clk);
      #(phases[r % 3] * period_ns);
      rst_n = 1'b0;
      while (reset_edges < 2) step();
      $display("[%0d] reset_ready %0d: rst_n low %.1f cycles after an edge, data offered %b; loc_valid loc_ready din_valid din_ready din_free %b before the reset, %b after edge 1",
               cycle, r + 1, phases[r % 3], data_offered, rest_ports, fall_ports);
      if (!fall_ports[4] || fall_ports[2] != data_offered)
        fail($sformatf("reset_ready %0d: inputs offered at edge 2 of the reset %b, expected locator 1 and data %b", r + 1,
                       {fall_ports[4], fall_ports[2]}, data_offered));
      if (!data_offered && !rest_ports[0])
        fail($sformatf("reset_ready %0d: din_free low before the reset with the data input idle", r + 1));

      // Release between two edges with the inputs still offered
      while (reset_edges < RESET_CYCLES) step();
      @(posedge clk);
      #(phases[(r + 1) % 3] * period_ns);
      rst_n = 1'b1;
      while (release_edges < 3) step();
      $display("[%0d] reset_ready %0d: rst_n high %.1f cycles after an edge, loc_valid loc_ready din_valid din_ready din_free %b after edge 2",
               cycle, r + 1, phases[(r + 1) % 3], release_ports);
      if (release_ports != {2'b11, data_offered, 2'b11})
        fail($sformatf("reset_ready %0d: no transfer on each offered input at edge 3 of the release (%b)", r + 1,
                       release_ports));
      direct = 1'b0;
    end

    // Check that the engine still corrects sectors
    engine_reset();
    $display("[%0d] reset_ready: sectors after the cuts", cycle);
    for (int i = 0; i < CONTEXTS + 1; i++) begin
      chosen.delete();
      choose_random($urandom_range(T_MAX, 0), 0, LAST_DATA);
      push_sector(chosen.size(), 32);
    end
    wait_done("reset_ready");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    tag_base = $urandom_range(65535, 0);
    cycle_limit = 40 * SEARCH_CYCLES;
    $display("[0] %s, seed %0d, period %0d ps, P = %0d, search %0d cycles", test_name, seed, period_ps, POSITIONS,
             SEARCH_CYCLES);
    field_setup();

    // Reset for the minimum length
    rst_n = 1'b0;
    step(RESET_CYCLES);
    rst_n = 1'b1;
    progress_cycle = cycle;
    reset_armed = 1'b1;
    $display("[%0d] reset released", cycle);

    case (test_name)
      "stalls": run_stalls();
      "reset": run_reset();
      "reset_ready": run_reset_ready();
      default: stop_run($sformatf("unknown test %s", test_name));
    endcase

    step(200);
    if (dout_valid) fail("dout_valid high after the last sector");
    $display("[%0d] %s: %0d sectors checked, %0d errors", cycle, test_name, completed, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s", first_reason);
    $finish;
  end

endmodule
