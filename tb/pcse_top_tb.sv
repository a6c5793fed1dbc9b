// Pachino-CSE top-level testbench

`timescale 1ns/1ps

module pcse_top_tb;

  import pcse_pkg::*;

  localparam int FIELD_ORDER = (1 << SYMBOL_BITS) - 1;
  localparam int FIRST_DATA = PARITY_POSITIONS;
  localparam int LAST_DATA = CODE_POSITIONS - 1;
  localparam int PACKET_BITS = LOCATOR_BEATS * BEAT_BITS;
  localparam int SEARCH_CYCLES = CONTEXTS * VISITS;
  localparam int SECTOR_BYTES = DATA_BITS / 8;
  localparam int SECTORS_IN_FLIGHT = ENGINES * CONTEXTS;
  localparam int CASE_WORDS = 1 + T_MAX + LOCATOR_BEATS;
  localparam int CASE_LIMIT = 256;
  localparam int RESET_CYCLES = 16;
  localparam int RESET_SETTLE = 4;
  localparam int RELEASE_SETTLE = 4;
  localparam int READY_FALL_EDGES = 3;
  localparam int ERROR_LIMIT = 10;
  localparam int MALFORMED_DEGREE = 63;

  // In test mode rst_n skips the synchronizer and passes one register before the top's logic, so the
  // top's outputs follow it after the second scan clock edge
  localparam int BYPASS_EDGES = 2;

  // Slack over one search for a sector that starts at once, covering fill, staging, drain and three
  // sectors ahead of it at the egress
  localparam int FIRST_ROUND_SLACK = 1000;

  // Cycles from the later half of a sector to the start of its context, when its engine has a context free
  // and every earlier sector of that engine has started, and from the end of its search to its first output
  // beat with the egress free
  localparam int START_BOUND = 50;
  localparam int DRAIN_LATENCY = 32;

  // Locator packet forms
  localparam int FORM_GOOD = 0;
  localparam int FORM_EARLY = 1;
  localparam int FORM_MISSING = 2;
  localparam int FORM_EXTRA = 3;

  // Data sector forms
  localparam int LAST_GOOD = 0;
  localparam int LAST_MISSING = 1;
  localparam int LAST_EXTRA = 2;
  localparam int LAST_EARLY = 3;

  // Intake parser states
  localparam int PARSE_IDLE = 0;
  localparam int PARSE_LOCATOR = 1;
  localparam int PARSE_DROP = 2;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic loc_valid = 1'b0;
  logic loc_ready;
  logic [BEAT_BITS-1:0] loc_data = '0;
  logic loc_last = 1'b0;
  logic loc_error;
  logic din_valid = 1'b0;
  logic din_ready;
  logic [BEAT_BITS-1:0] din_data = '0;
  logic din_last = 1'b0;
  logic din_error;
  logic dout_valid;
  logic dout_ready = 1'b0;
  logic [BEAT_BITS-1:0] dout_data;
  logic dout_last;
  logic [TAG_BITS-1:0] dout_tag;
  logic [COUNT_BITS-1:0] dout_errors;
  logic dout_uncorrectable;
  logic dout_over_threshold;
  logic scan_clock = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [NS-1:0] scan_in = '0;
  logic [NS-1:0] scan_out;

  pcse_top dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_clk0           (scan_clock),
    .scan_clk1           (scan_clock),
    .scan_clk2           (scan_clock),
    .scan_clk3           (scan_clock),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .loc_valid           (loc_valid),
    .loc_ready           (loc_ready),
    .loc_data            (loc_data),
    .loc_last            (loc_last),
    .loc_error           (loc_error),
    .din_valid           (din_valid),
    .din_ready           (din_ready),
    .din_data            (din_data),
    .din_last            (din_last),
    .din_error           (din_error),
    .dout_valid          (dout_valid),
    .dout_ready          (dout_ready),
    .dout_data           (dout_data),
    .dout_last           (dout_last),
    .dout_tag            (dout_tag),
    .dout_errors         (dout_errors),
    .dout_uncorrectable  (dout_uncorrectable),
    .dout_over_threshold (dout_over_threshold)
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

  // Change the scan inputs every cycle while scan_en is low
  // The functional constraints drop their paths, since they reach only scan multiplexers that select D.
  always @(negedge clk) begin
    if (!scan_en)
      scan_in <= NS'({$urandom, $urandom});
  end

  // Scan clock, 200 MHz while enabled and low otherwise
  localparam real SCAN_HALF_NS = 2.5;
  bit scan_clock_on = 1'b0;

  initial begin
    forever begin
      #(SCAN_HALF_NS);
      scan_clock = scan_clock_on && !scan_clock;
    end
  end

  // Run status
  string test_name = "workload";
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

  class stream_model;

    // GF(2^14) tables
    logic [SYMBOL_BITS-1:0] field_exp [0:FIELD_ORDER-1];
    int field_log [0:FIELD_ORDER];

    function void field_setup();
      logic [SYMBOL_BITS:0] element;
      element = 1;
      for (int i = 0; i < FIELD_ORDER; i++) begin
        if (i > 0 && element == 1) abort($sformatf("field polynomial is not primitive, alpha^%0d = 1", i));
        field_exp[i] = element[SYMBOL_BITS-1:0];
        field_log[element[SYMBOL_BITS-1:0]] = i;
        element = element << 1;
        if (element[SYMBOL_BITS]) element = element ^ {1'b1, FIELD_POLY};
      end
      if (element != 1) abort("alpha^16383 is not 1");
    endfunction

    function logic [SYMBOL_BITS-1:0] field_multiply(logic [SYMBOL_BITS-1:0] a, logic [SYMBOL_BITS-1:0] b);
      if (a == '0 || b == '0) return '0;
      return field_exp[(field_log[a] + field_log[b]) % FIELD_ORDER];
    endfunction

    // Locator built from the chosen error positions
    int chosen[$];
    logic [SYMBOL_BITS-1:0] lambda [0:T_MAX];

    function bit chosen_has(int position);
      foreach (chosen[i]) if (chosen[i] == position) return 1'b1;
      return 1'b0;
    endfunction

    function void choose(int position);
      if (chosen.size() < T_MAX && !chosen_has(position)) chosen.push_back(position);
    endfunction

    function void choose_random(int count, int low, int high);
      while (chosen.size() < count) choose($urandom_range(high, low));
    endfunction

    function int chosen_in_code();
      int count = 0;
      foreach (chosen[i]) if (chosen[i] <= LAST_DATA) count++;
      return count;
    endfunction

    function void build_lambda();
      logic [SYMBOL_BITS-1:0] location;
      foreach (lambda[k]) lambda[k] = '0;
      lambda[0] = 1;
      foreach (chosen[i]) begin
        location = field_exp[chosen[i] % FIELD_ORDER];
        for (int k = T_MAX; k >= 1; k--) lambda[k] = lambda[k] ^ field_multiply(location, lambda[k-1]);
      end
    endfunction

    function logic [PACKET_BITS-1:0] locator_vector(logic [TAG_BITS-1:0] tag, logic [DEGREE_BITS-1:0] degree,
                                                    bit fill_reserved);
      logic [PACKET_BITS-1:0] vector;
      vector = '0;
      if (fill_reserved) begin
        vector[613:592] = 22'($urandom);
        vector[31:0] = $urandom;
      end
      vector[639:636] = TYPE_LOCATOR;
      vector[635:620] = tag;
      vector[619:614] = degree;
      for (int k = 1; k <= T_MAX; k++) vector[591 - 14 * (k - 1) -: 14] = lambda[k];
      return vector;
    endfunction

    // Stream model
    int parse_state = PARSE_IDLE;
    int parse_count = 0;
    logic [TAG_BITS-1:0] parse_tag = '0;
    logic [THRESHOLD_BITS-1:0] threshold_in_force = THRESHOLD_RESET;
    bit loc_error_expected = 1'b0;
    bit din_error_expected = 1'b0;
    int tag_count = 0;
    int tag_base = 0;

    // Roots of the locator being pushed
    bit offer_known = 1'b0;
    logic [TAG_BITS-1:0] offer_tag = '0;
    int offer_degree = 0;
    int offer_found = 0;
    int offer_flips[$];

    // Sequence entries
    logic [TAG_BITS-1:0] entry_tag[$];
    int entry_degree[$];
    int entry_found[$];
    bit entry_malformed[$];
    logic [THRESHOLD_BITS-1:0] entry_threshold[$];
    bit entry_loc_flag[$];
    int entry_flip_first[$];
    int entry_flip_count[$];
    bit entry_seen[$];
    int entry_end_cycle[$];
    int entry_out_cycle[$];
    int flip_positions[$];
    int tag_entry[int];

    // Data sectors
    logic [DATA_BITS-1:0] sector_raw[$];
    bit sector_din_flag[$];
    int sector_in_cycle[$];

    // Expected sector and sectors checked
    logic [DATA_BITS-1:0] expected_data;
    int completed = 0;

    // Driver queues
    logic [BEAT_BITS-1:0] loc_queue_data[$];
    bit loc_queue_last[$];
    bit loc_queue_bad[$];
    logic [BEAT_BITS-1:0] din_queue_data[$];
    bit din_queue_last[$];
    bit din_queue_bad[$];

    // Step tags by an odd constant, so that they stay unique and use all 16 bits
    function logic [TAG_BITS-1:0] next_tag();
      tag_count++;
      return TAG_BITS'(tag_base + tag_count * 40503);
    endfunction

    function void add_entry(logic [TAG_BITS-1:0] tag, bit malformed);
      int number = entry_tag.size();
      if (tag_entry.exists(int'(tag))) abort($sformatf("tag %h used twice in one run", tag));
      tag_entry[int'(tag)] = number;
      entry_tag.push_back(tag);
      entry_malformed.push_back(malformed);
      entry_threshold.push_back(threshold_in_force);
      entry_loc_flag.push_back(loc_error_expected);
      entry_seen.push_back(1'b0);
      entry_end_cycle.push_back(0);
      entry_out_cycle.push_back(0);
      entry_flip_first.push_back(flip_positions.size());
      if (malformed) begin
        entry_degree.push_back(MALFORMED_DEGREE);
        entry_found.push_back(0);
        entry_flip_count.push_back(0);
      end else begin
        if (!offer_known || offer_tag != tag) abort($sformatf("locator %h pushed without its roots", tag));
        entry_degree.push_back(offer_degree);
        entry_found.push_back(offer_found);
        entry_flip_count.push_back(offer_flips.size());
        foreach (offer_flips[i]) flip_positions.push_back(offer_flips[i]);
      end
      offer_known = 1'b0;
    endfunction

    // Decode one beat as the intake does
    function void push_loc_beat(logic [BEAT_BITS-1:0] data, bit last);
      bit bad = 1'b0;
      bit close = 1'b0;
      bit malformed = 1'b0;

      case (parse_state)
        PARSE_IDLE: begin
          if (data[127:124] == TYPE_LOCATOR) begin
            parse_tag = data[123:108];
            parse_count = 1;
            if (last) begin
              close = 1'b1;
              malformed = 1'b1;
            end else begin
              parse_state = PARSE_LOCATOR;
            end
          end else if (data[127:124] == TYPE_CONFIG) begin
            if (last && data[123:120] != 4'b0000) begin
              threshold_in_force = data[119:114];
            end else begin
              bad = 1'b1;
            end
          end else begin
            bad = 1'b1;
            if (!last) parse_state = PARSE_DROP;
          end
        end
        PARSE_LOCATOR: begin
          parse_count++;
          if (parse_count == LOCATOR_BEATS) begin
            close = 1'b1;
            malformed = !last;
            parse_state = PARSE_IDLE;
          end else if (last) begin
            close = 1'b1;
            malformed = 1'b1;
            parse_state = PARSE_IDLE;
          end
        end
        default: begin
          if (last) parse_state = PARSE_IDLE;
        end
      endcase

      if (malformed) bad = 1'b1;
      if (bad) loc_error_expected = 1'b1;
      if (close) add_entry(parse_tag, malformed);
      loc_queue_data.push_back(data);
      loc_queue_last.push_back(last);
      loc_queue_bad.push_back(bad);
    endfunction

    // Push a locator for the chosen positions
    function void push_locator(int degree, int form = FORM_GOOD, int cut = 0);
      logic [PACKET_BITS-1:0] vector;
      logic [BEAT_BITS-1:0] beat;
      logic [TAG_BITS-1:0] tag;

      tag = next_tag();
      build_lambda();
      vector = locator_vector(tag, DEGREE_BITS'(degree), 1'b1);
      offer_known = 1'b1;
      offer_tag = tag;
      offer_degree = degree;
      offer_found = chosen_in_code();
      offer_flips.delete();
      foreach (chosen[i]) if (chosen[i] >= FIRST_DATA && chosen[i] <= LAST_DATA) offer_flips.push_back(chosen[i]);

      for (int b = 0; b < LOCATOR_BEATS; b++) begin
        beat = vector[PACKET_BITS - 1 - BEAT_BITS * b -: BEAT_BITS];
        case (form)
          FORM_GOOD: push_loc_beat(beat, b == LOCATOR_BEATS - 1);
          FORM_MISSING: push_loc_beat(beat, 1'b0);
          FORM_EARLY: if (b <= cut) push_loc_beat(beat, b == cut);
          default: begin
            // Leftover beats after an extra loc_last form an unknown packet up to beat 4
            if (b == cut + 1) beat[127:124] = 4'hf;
            push_loc_beat(beat, b == cut || b == LOCATOR_BEATS - 1);
          end
        endcase
      end
    endfunction

    function void push_random_locator(int degree);
      chosen.delete();
      choose_random(degree, 0, LAST_DATA);
      push_locator(degree);
    endfunction

    function void push_config(logic [3:0] mask, logic [THRESHOLD_BITS-1:0] threshold, bit last = 1'b1);
      logic [BEAT_BITS-1:0] beat;
      beat = {$urandom, $urandom, $urandom, $urandom};
      beat[127:124] = TYPE_CONFIG;
      beat[123:120] = mask;
      beat[119:114] = threshold;
      push_loc_beat(beat, last);
    endfunction

    function void push_unknown(logic [3:0] kind, int beats);
      logic [BEAT_BITS-1:0] beat;
      for (int b = 0; b < beats; b++) begin
        beat = {$urandom, $urandom, $urandom, $urandom};
        if (b == 0) beat[127:124] = kind;
        push_loc_beat(beat, b == beats - 1);
      end
    endfunction

    function void push_sector(int form = LAST_GOOD);
      logic [DATA_BITS-1:0] raw;
      int marked;
      bit last;
      bit bad;

      for (int i = 0; i < DATA_BITS / 32; i++) raw[32 * i +: 32] = $urandom;
      marked = $urandom_range(SECTOR_BEATS - 2, 0);
      for (int b = 0; b < SECTOR_BEATS; b++) begin
        last = (b == SECTOR_BEATS - 1);
        case (form)
          LAST_MISSING: if (b == SECTOR_BEATS - 1) last = 1'b0;
          LAST_EXTRA: if (b == marked) last = 1'b1;
          LAST_EARLY: last = (b == marked);
          default: ;
        endcase
        bad = (last != (b == SECTOR_BEATS - 1));
        if (bad) din_error_expected = 1'b1;
        din_queue_data.push_back(raw[DATA_BITS - BEAT_BITS * (b + 1) +: BEAT_BITS]);
        din_queue_last.push_back(last);
        din_queue_bad.push_back(bad);
      end
      sector_raw.push_back(raw);
      sector_din_flag.push_back(din_error_expected);
      sector_in_cycle.push_back(0);
    endfunction

    function void push_random_pair(int low, int high);
      push_random_locator($urandom_range(high, low));
      push_sector();
    endfunction

    function int paired();
      return (entry_tag.size() < sector_raw.size()) ? entry_tag.size() : sector_raw.size();
    endfunction

    function int outstanding();
      return paired() - completed;
    endfunction

    // Expected flags of one sector
    function bit expect_uncorrectable(int number);
      return entry_malformed[number] || entry_degree[number] > T_MAX || entry_found[number] != entry_degree[number];
    endfunction

    function bit count_reaches_threshold(int number);
      return entry_found[number] >= int'(entry_threshold[number]);
    endfunction

    function bit expect_over_threshold(int number);
      return expect_uncorrectable(number) || count_reaches_threshold(number);
    endfunction

    // Load the expected sector
    function void expect_sector(int number);
      expected_data = sector_raw[number];
      if (!entry_malformed[number] && entry_degree[number] <= T_MAX) begin
        for (int i = 0; i < entry_flip_count[number]; i++)
          expected_data[flip_positions[entry_flip_first[number] + i] - FIRST_DATA] ^= 1'b1;
      end
    endfunction

    function void choose_visit(int visit, bit code_only);
      for (int j = 0; j < POSITIONS; j++)
        if (!code_only || visit * POSITIONS + j <= LAST_DATA) choose(visit * POSITIONS + j);
    endfunction

    function void clear();
      loc_queue_data.delete();
      loc_queue_last.delete();
      loc_queue_bad.delete();
      din_queue_data.delete();
      din_queue_last.delete();
      din_queue_bad.delete();

      entry_tag.delete();
      entry_degree.delete();
      entry_found.delete();
      entry_malformed.delete();
      entry_threshold.delete();
      entry_loc_flag.delete();
      entry_flip_first.delete();
      entry_flip_count.delete();
      entry_seen.delete();
      entry_end_cycle.delete();
      entry_out_cycle.delete();
      flip_positions.delete();
      tag_entry.delete();
      sector_raw.delete();
      sector_din_flag.delete();
      sector_in_cycle.delete();

      parse_state = PARSE_IDLE;
      threshold_in_force = THRESHOLD_RESET;
      loc_error_expected = 1'b0;
      din_error_expected = 1'b0;
      offer_known = 1'b0;
      completed = 0;
    endfunction

    function void abort(string reason);
      $display("ERROR: %s", reason);
      $display("BENCH FAIL %s", reason);
      $finish;
    endfunction

  endclass

  stream_model model = new;

  // Compare the locator builder with the reference cases
  logic [BEAT_BITS-1:0] case_words [0:CASE_LIMIT*CASE_WORDS-1];

  task automatic check_locator_cases();
    string path = "tests/cases/locators.hex";
    int cases = 0;
    int count;
    int base;
    logic [PACKET_BITS-1:0] vector;

    foreach (case_words[i]) case_words[i] = '1;
    $readmemh(path, case_words);

    for (int c = 0; c < CASE_LIMIT; c++) begin
      base = c * CASE_WORDS;
      if (case_words[base] === '1) break;
      count = int'(case_words[base][127:120]);
      if (case_words[base][119:0] != '0 || count > T_MAX) begin
        fail($sformatf("locator case %0d: bad header %h", c, case_words[base]));
        continue;
      end
      model.chosen.delete();
      for (int i = 0; i < count; i++) model.chosen.push_back(int'(case_words[base + 1 + i][SYMBOL_BITS-1:0]));
      model.build_lambda();
      vector = model.locator_vector(TAG_BITS'(c), DEGREE_BITS'(count), 1'b0);
      for (int b = 0; b < LOCATOR_BEATS; b++) begin
        if (vector[PACKET_BITS - 1 - BEAT_BITS * b -: BEAT_BITS] != case_words[base + 1 + T_MAX + b])
          fail($sformatf("locator case %0d beat %0d: built %h, file %h", c, b,
                         vector[PACKET_BITS - 1 - BEAT_BITS * b -: BEAT_BITS], case_words[base + 1 + T_MAX + b]));
      end
      cases++;
    end
    if (cases == 0) stop_run($sformatf("%s is missing or holds no locator case", path));
    $display("[%0d] locator builder matches %0d cases of %s", cycle, cases, path);
  endtask

  // Driver settings
  int loc_gap_percent = 0;
  int loc_gap_longest = 1;
  int din_gap_percent = 0;
  int din_gap_longest = 1;
  int dout_stall_percent = 0;
  int dout_stall_longest = 1;
  int dout_pause_per_mille = 0;
  bit dout_hold = 1'b0;

  // Driver state
  bit loc_busy = 1'b0;
  logic [BEAT_BITS-1:0] loc_beat_data = '0;
  bit loc_beat_last = 1'b0;
  bit loc_beat_bad = 1'b0;
  int loc_gap = 0;
  int loc_beats_accepted = 0;
  int loc_accept_cycle = 0;
  bit din_busy = 1'b0;
  logic [BEAT_BITS-1:0] din_beat_data = '0;
  bit din_beat_last = 1'b0;
  bit din_beat_bad = 1'b0;
  int din_gap = 0;
  int din_beats_accepted = 0;
  int din_accept_cycle = 0;
  int dout_stall = 0;

  // Monitor state
  bit test_phase = 1'b0;
  bit checks_started = 1'b0;
  bit output_armed = 1'b0;
  bit flags_armed = 1'b0;
  int reset_edges = 0;
  int release_edges = 0;
  bit reset_reported = 1'b0;
  logic [3:0] room_ports = '0;
  logic [3:0] fall_ports = '0;
  logic [3:0] release_ports = '0;
  bit loc_error_allowed = 1'b0;
  bit din_error_allowed = 1'b0;
  bit loc_error_before = 1'b0;
  bit din_error_before = 1'b0;
  bit stalled_before = 1'b0;
  logic [BEAT_BITS-1:0] data_before;
  logic [TAG_BITS+COUNT_BITS+2:0] results_before;
  int out_beat = 0;
  int out_entry = -1;
  bit out_reported = 1'b0;
  logic [TAG_BITS+COUNT_BITS+1:0] out_results;
  int end_cycles[$];
  int out_order[$];

  function automatic int draw_gap(int percent, int longest);
    if (percent == 0 || $urandom_range(99, 0) >= percent) return 0;
    return $urandom_range(longest, 1);
  endfunction

  // Check reset values. Edge n is the n-th rising edge of clk that samples rst_n at its new level, and the
  // ports read here hold their values from after edge n - 1.
  task automatic check_reset_state();
    if (rst_n) begin
      reset_edges = 0;
      release_edges++;
      if (release_edges == RELEASE_SETTLE + 1) release_ports = {loc_valid, loc_ready, din_valid, din_ready};

      // Keep ready low while the release passes the synchronizer and the top's reset register
      if (checks_started && release_edges <= RELEASE_SETTLE && (loc_ready || din_ready) && !reset_reported) begin
        fail($sformatf("ready high %0d cycles after rst_n rose, before the top's logic left reset (loc_ready %b, din_ready %b)",
                       release_edges, loc_ready, din_ready));
        reset_reported = 1'b1;
      end
      return;
    end

    reset_edges++;
    release_edges = 0;
    if (reset_edges == 1) reset_reported = 1'b0;
    if (reset_edges == READY_FALL_EDGES) room_ports = {loc_valid, loc_ready, din_valid, din_ready};
    if (reset_edges == READY_FALL_EDGES + 1) fall_ports = {loc_valid, loc_ready, din_valid, din_ready};
    if (!checks_started || reset_edges <= READY_FALL_EDGES || reset_reported) return;

    // Take no beat once the top's own reset register has fallen
    if ((loc_valid && loc_ready) || (din_valid && din_ready)) begin
      fail($sformatf("beat taken at edge %0d of the reset, after the reset reached the top's logic (loc %b%b, din %b%b)",
                     reset_edges, loc_valid, loc_ready, din_valid, din_ready));
      reset_reported = 1'b1;
    end else if (loc_ready || din_ready) begin
      fail($sformatf("ready high after edge %0d of the reset (loc_ready %b, din_ready %b)", reset_edges - 1,
                     loc_ready, din_ready));
      reset_reported = 1'b1;
    end
    if (reset_edges <= RESET_SETTLE) return;
    if (dout_valid || dout_last || dout_uncorrectable || dout_over_threshold || loc_error || din_error) begin
      fail($sformatf("outputs not at reset values %0d cycles into reset (dout_valid %b dout_last %b uncorrectable %b over_threshold %b loc_error %b din_error %b)",
                     reset_edges, dout_valid, dout_last, dout_uncorrectable, dout_over_threshold,
                     loc_error, din_error));
      reset_reported = 1'b1;
    end
  endtask

  // Check the sticky error flags
  task automatic check_flags();
    if (!flags_armed) return;
    if (loc_error && !loc_error_allowed) fail("loc_error set before any malformed packet was accepted");
    if (din_error && !din_error_allowed) fail("din_error set before any wrong din_last was accepted");
    if (loc_error_before && !loc_error) fail("loc_error fell outside reset");
    if (din_error_before && !din_error) fail("din_error fell outside reset");
    loc_error_before = loc_error;
    din_error_before = din_error;
  endtask

  function automatic void report_data(logic [BEAT_BITS-1:0] expected);
    logic [BEAT_BITS-1:0] difference;
    string positions = "";
    int shown = 0;
    difference = expected ^ dout_data;
    for (int i = BEAT_BITS - 1; i >= 0; i--) begin
      if (difference[i] && shown < 8) begin
        positions = {positions, $sformatf(" %0d", 8624 - BEAT_BITS * out_beat + i)};
        shown++;
      end
    end
    fail($sformatf("tag %h sector %0d beat %0d: data %h expected %h, wrong at positions%s",
                   dout_tag, out_entry, out_beat, dout_data, expected, positions));
  endfunction

  // Take one output beat
  task automatic take_beat();
    logic [BEAT_BITS-1:0] expected;
    logic [COUNT_BITS-1:0] errors_expected;
    bit uncorrectable_expected;
    bit over_expected;
    int number;

    progress_cycle = cycle;
    if (out_beat == 0) begin
      out_entry = -1;
      out_reported = 1'b0;
      out_results = {dout_tag, dout_errors, dout_uncorrectable, dout_over_threshold};
      if (!model.tag_entry.exists(int'(dout_tag))) begin
        fail($sformatf("sector with unknown tag %h", dout_tag));
      end else begin
        number = model.tag_entry[int'(dout_tag)];
        if (model.entry_seen[number]) begin
          fail($sformatf("tag %h (sector %0d) came out twice", dout_tag, number));
        end else if (number >= model.sector_raw.size()) begin
          fail($sformatf("tag %h (sector %0d) came out before its data was sent", dout_tag, number));
        end else begin
          out_entry = number;
          out_order.push_back(number);
          model.entry_seen[number] = 1'b1;
          model.entry_out_cycle[number] = cycle;
          model.expect_sector(number);
          errors_expected = COUNT_BITS'(model.entry_found[number]);
          uncorrectable_expected = model.expect_uncorrectable(number);
          over_expected = model.expect_over_threshold(number);
          if (dout_errors != errors_expected || dout_uncorrectable != uncorrectable_expected ||
              dout_over_threshold != over_expected)
            fail($sformatf("tag %h sector %0d: errors %0d uncorrectable %b over_threshold %b, expected %0d %b %b (degree %0d, threshold %0d)",
                           dout_tag, number, dout_errors, dout_uncorrectable, dout_over_threshold,
                           errors_expected, uncorrectable_expected, over_expected, model.entry_degree[number],
                           model.entry_threshold[number]));
          if (model.entry_loc_flag[number] && !loc_error)
            fail($sformatf("tag %h sector %0d out while loc_error is low after a malformed packet", dout_tag, number));
          if (model.sector_din_flag[number] && !din_error)
            fail($sformatf("tag %h sector %0d out while din_error is low after a wrong din_last", dout_tag, number));
        end
      end
    end else if ({dout_tag, dout_errors, dout_uncorrectable, dout_over_threshold} != out_results) begin
      fail($sformatf("results changed at beat %0d: tag %h errors %0d flags %b%b, beat 0 had tag %h errors %0d flags %b",
                     out_beat, dout_tag, dout_errors, dout_uncorrectable, dout_over_threshold,
                     out_results[TAG_BITS+COUNT_BITS+1:COUNT_BITS+2], out_results[COUNT_BITS+1:2],
                     out_results[1:0]));
    end

    if (out_entry >= 0 && !out_reported) begin
      expected = model.expected_data[DATA_BITS - BEAT_BITS * (out_beat + 1) +: BEAT_BITS];
      if (dout_data != expected) begin
        report_data(expected);
        out_reported = 1'b1;
      end
    end
    if (dout_last != (out_beat == SECTOR_BEATS - 1))
      fail($sformatf("tag %h: dout_last %b on beat %0d", dout_tag, dout_last, out_beat));

    if (out_beat == SECTOR_BEATS - 1) begin
      out_beat = 0;
      end_cycles.push_back(cycle);
      if (out_entry >= 0) begin
        model.entry_end_cycle[out_entry] = cycle;
        model.completed++;
        if (model.completed % 16 == 0) $display("[%0d] %0d sectors out", cycle, model.completed);
      end
    end else begin
      out_beat++;
    end
  endtask

  // Watch the output stream
  task automatic watch_output();
    if (!output_armed) begin
      stalled_before = 1'b0;
      return;
    end
    if (stalled_before) begin
      if (!dout_valid)
        fail("dout_valid fell before its beat was accepted");
      else if (dout_data != data_before ||
               {dout_last, dout_tag, dout_errors, dout_uncorrectable, dout_over_threshold} != results_before)
        fail("dout_* changed while dout_ready was low");
    end
    stalled_before = dout_valid && !dout_ready;
    data_before = dout_data;
    results_before = {dout_last, dout_tag, dout_errors, dout_uncorrectable, dout_over_threshold};
    if (dout_valid && dout_ready) take_beat();
  endtask

  // Drive the locator stream
  task automatic drive_locators();
    if (loc_valid && loc_ready) begin
      if (loc_beat_bad) loc_error_allowed = 1'b1;
      loc_beats_accepted++;
      loc_accept_cycle = cycle;
      progress_cycle = cycle;
      loc_busy = 1'b0;
      loc_gap = draw_gap(loc_gap_percent, loc_gap_longest);
    end
    if (!loc_busy) begin
      if (loc_gap > 0) begin
        loc_gap--;
      end else if (model.loc_queue_data.size() > 0) begin
        loc_beat_data = model.loc_queue_data.pop_front();
        loc_beat_last = model.loc_queue_last.pop_front();
        loc_beat_bad = model.loc_queue_bad.pop_front();
        loc_busy = 1'b1;
      end
    end
    loc_valid <= loc_busy;
    if (loc_busy) begin
      loc_data <= loc_beat_data;
      loc_last <= loc_beat_last;
    end else begin
      loc_data <= {$urandom, $urandom, $urandom, $urandom};
      loc_last <= 1'($urandom);
    end
  endtask

  // Drive the data stream
  task automatic drive_data();
    int number;
    if (din_valid && din_ready) begin
      if (din_beat_bad) din_error_allowed = 1'b1;
      din_beats_accepted++;
      din_accept_cycle = cycle;
      progress_cycle = cycle;
      if (din_beats_accepted % SECTOR_BEATS == 0) begin
        number = din_beats_accepted / SECTOR_BEATS - 1;
        if (number < model.sector_in_cycle.size()) model.sector_in_cycle[number] = cycle;
      end
      din_busy = 1'b0;
      din_gap = draw_gap(din_gap_percent, din_gap_longest);
    end
    if (!din_busy) begin
      if (din_gap > 0) begin
        din_gap--;
      end else if (model.din_queue_data.size() > 0) begin
        din_beat_data = model.din_queue_data.pop_front();
        din_beat_last = model.din_queue_last.pop_front();
        din_beat_bad = model.din_queue_bad.pop_front();
        din_busy = 1'b1;
      end
    end
    din_valid <= din_busy;
    if (din_busy) begin
      din_data <= din_beat_data;
      din_last <= din_beat_last;
    end else begin
      din_data <= {$urandom, $urandom, $urandom, $urandom};
      din_last <= 1'($urandom);
    end
  endtask

  // Drive dout_ready
  task automatic drive_output_ready();
    if (dout_stall > 0) begin
      dout_stall--;
    end else if (dout_pause_per_mille > 0 && $urandom_range(999, 0) < dout_pause_per_mille) begin
      dout_stall = $urandom_range(600, 200);
    end else if (dout_stall_percent > 0 && $urandom_range(99, 0) < dout_stall_percent) begin
      dout_stall = $urandom_range(dout_stall_longest, 1);
    end
    dout_ready <= !dout_hold && dout_stall == 0;
  endtask

  // End a hung run
  task automatic watchdog();
    if (cycle_limit > 0 && cycle > cycle_limit)
      stop_run($sformatf("watchdog: run passed %0d cycles", cycle_limit));
    if (checks_started && rst_n && model.outstanding() > 0 && cycle - progress_cycle > 2 * SEARCH_CYCLES + 3000)
      stop_run($sformatf("watchdog: no transfer for %0d cycles with %0d sectors outstanding",
                         cycle - progress_cycle, model.outstanding()));
  endtask

  // Leave the ports to the test-mode step while clk is not selected
  always @(posedge clk) begin
    cycle++;
    if (!test_phase) begin
      check_reset_state();
      check_flags();
      watch_output();
      drive_locators();
      drive_data();
      drive_output_ready();
      watchdog();
    end
  end

  // Scenario helpers, all at the falling edge
  task automatic step(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  function automatic void set_stalls(int loc_percent, int loc_longest, int din_percent, int din_longest,
                                     int dout_percent, int dout_longest, int pause_per_mille = 0);
    loc_gap_percent = loc_percent;
    loc_gap_longest = loc_longest;
    din_gap_percent = din_percent;
    din_gap_longest = din_longest;
    dout_stall_percent = dout_percent;
    dout_stall_longest = dout_longest;
    dout_pause_per_mille = pause_per_mille;
  endfunction

  function automatic void clear_streams();
    model.clear();
    loc_busy = 1'b0;
    din_busy = 1'b0;
    loc_gap = 0;
    din_gap = 0;
    loc_beats_accepted = 0;
    din_beats_accepted = 0;
    out_beat = 0;
    end_cycles.delete();
    out_order.delete();
  endfunction

  // Pull rst_n low and clear the models once the block is in reset
  task automatic reset_begin();
    output_armed = 1'b0;
    flags_armed = 1'b0;
    rst_n = 1'b0;
    step(RESET_SETTLE + 1);
    checks_started = 1'b1;
    clear_streams();
  endtask

  // Release rst_n after the minimum length
  task automatic reset_end();
    step(RESET_CYCLES - RESET_SETTLE - 1);
    release_reset();
  endtask

  // Raise rst_n and arm the output and flag checks
  task automatic release_reset();
    rst_n = 1'b1;
    loc_error_allowed = 1'b0;
    din_error_allowed = 1'b0;
    loc_error_before = 1'b0;
    din_error_before = 1'b0;
    progress_cycle = cycle;
    output_armed = 1'b1;
    flags_armed = 1'b1;
    $display("[%0d] reset released", cycle);
  endtask

  // Check the top's outputs after a scan clock edge in test mode
  function automatic void check_test_reset(string phase, int edge_number);
    if (loc_ready || din_ready || dout_valid || dout_last || dout_uncorrectable || dout_over_threshold || loc_error ||
        din_error)
      fail($sformatf("test mode, %s, scan edge %0d: outputs not at reset values (loc_ready %b din_ready %b dout_valid %b dout_last %b uncorrectable %b over_threshold %b loc_error %b din_error %b)",
                     phase, edge_number, loc_ready, din_ready, dout_valid, dout_last, dout_uncorrectable,
                     dout_over_threshold, loc_error, din_error));
  endfunction

  // Reset in capture mode, where the tester drives the reset through the bypassed synchronizer
  task automatic test_mode_reset();
    // Change modes only while clk and the scan clocks are low
    @(negedge scan_clock);
    @(negedge clk);
    test_phase = 1'b1;
    output_armed = 1'b0;
    flags_armed = 1'b0;
    loc_valid = 1'b0;
    din_valid = 1'b0;
    dout_ready = 1'b0;
    test_mode = 1'b1;
    rst_n = 1'b0;
    $display("[%0d] test mode: rst_n low with loc_ready %b din_ready %b dout_valid %b dout_last %b", cycle,
             loc_ready, din_ready, dout_valid, dout_last);

    // Hold the reset for the minimum length in scan clock edges
    for (int edge_number = 1; edge_number <= RESET_CYCLES; edge_number++) begin
      @(negedge scan_clock);
      if (edge_number >= BYPASS_EDGES) check_test_reset("reset", edge_number);
    end

    // Release it and see the ready outputs rise
    rst_n = 1'b1;
    for (int edge_number = 1; edge_number <= BYPASS_EDGES; edge_number++) begin
      @(negedge scan_clock);
      if (edge_number < BYPASS_EDGES && (loc_ready || din_ready))
        fail($sformatf("test mode: ready high after scan edge %0d of the release (loc_ready %b din_ready %b)",
                       edge_number, loc_ready, din_ready));
      if (edge_number == BYPASS_EDGES && !(loc_ready && din_ready))
        fail($sformatf("test mode: ready low after scan edge %0d of the release (loc_ready %b din_ready %b)",
                       edge_number, loc_ready, din_ready));
    end

    // Enter the reset again and return to functional mode inside it
    rst_n = 1'b0;
    for (int edge_number = 1; edge_number <= BYPASS_EDGES; edge_number++) @(negedge scan_clock);
    check_test_reset("second reset", BYPASS_EDGES);
    @(negedge clk);
    test_mode = 1'b0;
    test_phase = 1'b0;
    $display("[%0d] test mode: reset entered, released and entered again by rst_n alone", cycle);
  endtask

  task automatic wait_done(string phase);
    while (model.outstanding() > 0 || model.loc_queue_data.size() > 0 || model.din_queue_data.size() > 0 ||
           loc_busy || din_busy)
      step();
    $display("[%0d] %s done, %0d sectors out", cycle, phase, model.completed);
  endtask

  task automatic wait_streams();
    while (model.loc_queue_data.size() > 0 || model.din_queue_data.size() > 0 || loc_busy || din_busy) step();
  endtask

  task automatic wait_quiet(int cycles);
    while (cycle - loc_accept_cycle < cycles || cycle - din_accept_cycle < cycles) step();
  endtask

  // Every sector of a batch must finish within one search of its data
  function automatic void check_first_round(int first, int count, string phase);
    int worst = 0;
    int latency;
    for (int n = first; n < first + count; n++) begin
      latency = model.entry_end_cycle[n] - model.sector_in_cycle[n];
      if (latency > worst) worst = latency;
      if (latency > SEARCH_CYCLES + FIRST_ROUND_SLACK)
        fail($sformatf("%s: sector %0d (tag %h) took %0d cycles from its last data beat, limit %0d",
                       phase, n, model.entry_tag[n], latency, SEARCH_CYCLES + FIRST_ROUND_SLACK));
    end
    $display("[%0d] %s: longest latency %0d cycles over %0d sectors (search %0d)", cycle, phase, worst, count,
             SEARCH_CYCLES);
  endfunction

  // A batch that exceeds the capacity of the enabled engines needs a second round
  function automatic void check_capacity(int first, int count, int start, string phase);
    int earliest = model.entry_end_cycle[first];
    int latest = model.entry_end_cycle[first];
    for (int n = first; n < first + count; n++) begin
      if (model.entry_end_cycle[n] < earliest) earliest = model.entry_end_cycle[n];
      if (model.entry_end_cycle[n] > latest) latest = model.entry_end_cycle[n];
    end
    $display("[%0d] %s: first end %0d, last end %0d cycles after the start", cycle, phase, earliest - start,
             latest - start);
    if (latest - earliest < SEARCH_CYCLES / 2)
      fail($sformatf("%s: %0d sectors ended within %0d cycles, more contexts than the enabled engines hold",
                     phase, count, latest - earliest));
    if (latest - start > 2 * SEARCH_CYCLES + 3000)
      fail($sformatf("%s: last sector ended %0d cycles after the start, fewer contexts than the enabled engines hold",
                     phase, latest - start));
  endfunction

  // Sector i goes to engine i mod 4 from some start, and the egress visits the engines in turn
  function automatic void check_round_robin(int first, int position);
    int start = out_order[position] - first;
    int expected;
    string order = "";
    for (int j = 0; j < SECTORS_IN_FLIGHT; j++) order = {order, $sformatf(" %0d", out_order[position + j] - first)};
    $display("[%0d] output order of the held sectors:%s", cycle, order);
    if (start < 0 || start >= ENGINES) begin
      fail($sformatf("held sector %0d came out first, not one of the first %0d", start, ENGINES));
      return;
    end
    for (int j = 0; j < SECTORS_IN_FLIGHT; j++) begin
      expected = first + ENGINES * (j / ENGINES) + (start + j) % ENGINES;
      if (out_order[position + j] != expected) begin
        fail($sformatf("held sectors left out of round-robin order, sector %0d came out %0d-th, expected sector %0d",
                       out_order[position + j] - first, j, expected - first));
        return;
      end
    end
  endfunction

  // Runs
  task automatic run_workload();
    int warm = 20;
    int periods = 3;
    int total = warm + SECTORS_IN_FLIGHT * periods + SECTORS_IN_FLIGHT;
    int window;
    real throughput;

    $display("[%0d] workload: %0d sectors with 40 errors, no stalls", cycle, total);
    for (int i = 0; i < total; i++) model.push_random_pair(T_MAX, T_MAX);
    wait_done("workload");

    window = end_cycles[warm + SECTORS_IN_FLIGHT * periods - 1] - end_cycles[warm - 1];
    throughput = real'(SECTORS_IN_FLIGHT * periods * SECTOR_BYTES) * 1000.0 / (real'(window) * period_ns);
    $display("[%0d] workload window: end of sector %0d to end of sector %0d, %0d cycles (%0d per period, ideal %0d)",
             cycle, warm, warm + SECTORS_IN_FLIGHT * periods, window, window / periods, SEARCH_CYCLES);
    $display("FIGURE throughput_mbps %.1f", throughput);
    $display("FIGURE positions %0d", POSITIONS);
    if (throughput / POSITIONS < 512.5)
      fail($sformatf("throughput %.1f MB/s is %.1f MB/s a position, below 512.5", throughput,
                     throughput / POSITIONS));
  endtask

  task automatic run_basic();
    int degrees[4] = '{0, 1, T_MAX, 0};
    int first;
    int position;

    $display("[%0d] basic: 16 sectors from reset, all contexts in the first round", cycle);
    for (int i = 0; i < SECTORS_IN_FLIGHT; i++) begin
      if (i < 12) model.push_random_pair(degrees[i % 3], degrees[i % 3]);
      else model.push_random_pair(0, T_MAX);
    end
    wait_done("first round");
    check_first_round(0, SECTORS_IN_FLIGHT, "first round");

    $display("[%0d] basic: 16 sectors after idle", cycle);
    step(100);
    first = model.entry_tag.size();
    for (int i = 0; i < SECTORS_IN_FLIGHT; i++) model.push_random_pair(0, T_MAX);
    wait_done("second batch");
    check_first_round(first, SECTORS_IN_FLIGHT, "second batch");

    $display("[%0d] basic: 24 sectors back to back", cycle);
    for (int i = 0; i < 24; i++) model.push_random_pair(0, T_MAX);
    wait_done("back to back");

    $display("[%0d] basic: 16 sectors held at the output", cycle);
    first = model.entry_tag.size();
    position = out_order.size();
    dout_hold = 1'b1;
    for (int i = 0; i < SECTORS_IN_FLIGHT; i++) model.push_random_pair(0, T_MAX);
    while (model.din_queue_data.size() > 0 || din_busy) step();
    step(SEARCH_CYCLES + FIRST_ROUND_SLACK);
    dout_hold = 1'b0;
    wait_done("held output");
    check_round_robin(first, position);
  endtask

  task automatic run_positions();
    int last_visit = VISITS - 1;
    int boundary;
    int visit;
    int word;

    $display("[%0d] positions: P = %0d, %0d visits, last visit from %0d", cycle, POSITIONS, VISITS,
             last_visit * POSITIONS);
    set_stalls(10, 4, 10, 4, 10, 8);

    // Parity boundary and first visit
    model.chosen.delete();
    model.choose_visit(0, 1'b1);
    model.choose_visit((FIRST_DATA - 1) / POSITIONS, 1'b1);
    model.choose_visit(FIRST_DATA / POSITIONS, 1'b1);
    model.choose_visit(FIRST_DATA / POSITIONS + 1, 1'b1);
    model.push_locator(model.chosen.size());
    model.push_sector();

    // Last visits in the code
    model.chosen.delete();
    model.choose_visit(last_visit, 1'b1);
    model.choose_visit(last_visit - 1, 1'b1);
    model.choose_visit(last_visit - 2, 1'b1);
    model.push_locator(model.chosen.size());
    model.push_sector();

    // Masked positions of the last visit
    model.chosen.delete();
    model.choose_visit(last_visit, 1'b0);
    model.choose(CODE_POSITIONS);
    model.push_locator(model.chosen.size());
    model.push_sector();
    model.chosen.delete();
    model.choose(LAST_DATA);
    model.choose(VISITS * POSITIONS - 1);
    model.choose(CODE_POSITIONS);
    model.push_locator(model.chosen.size());
    model.push_sector();

    // Both sides of every word boundary
    word = 1;
    while (word < DATA_BITS / 64) begin
      model.chosen.delete();
      while (model.chosen.size() < T_MAX && word < DATA_BITS / 64) begin
        boundary = FIRST_DATA + 64 * word;
        model.choose(boundary - 1);
        model.choose(boundary);
        word++;
      end
      model.push_locator(model.chosen.size());
      model.push_sector();
    end

    // Whole visits across word boundaries, and runs of visits
    for (int i = 0; i < 6; i++) begin
      model.chosen.delete();
      while (model.chosen.size() + 2 * POSITIONS <= T_MAX) begin
        boundary = FIRST_DATA + 64 * $urandom_range(DATA_BITS / 64 - 1, 1);
        model.choose_visit((boundary - 1) / POSITIONS, 1'b1);
        model.choose_visit(boundary / POSITIONS, 1'b1);
      end
      model.push_locator(model.chosen.size());
      model.push_sector();
    end
    for (int i = 0; i < 4; i++) begin
      model.chosen.delete();
      visit = $urandom_range(last_visit - 5, FIRST_DATA / POSITIONS);
      for (int v = visit; model.chosen.size() + POSITIONS <= T_MAX; v++) model.choose_visit(v, 1'b1);
      model.push_locator(model.chosen.size());
      model.push_sector();
    end

    // Visit 1437 at P = 6 straddles two words
    model.chosen.delete();
    model.choose_visit(8622 / POSITIONS, 1'b1);
    model.choose_visit(8622 / POSITIONS + 1, 1'b1);
    model.choose_random(T_MAX, 0, LAST_DATA);
    model.push_locator(model.chosen.size());
    model.push_sector();

    for (int i = 0; i < 4; i++) model.push_random_pair(T_MAX - 4, T_MAX);
    wait_done("positions");
  endtask

  task automatic run_malformed();
    $display("[%0d] malformed: well-formed traffic first", cycle);
    set_stalls(20, 6, 20, 6, 20, 10);
    for (int i = 0; i < 4; i++) model.push_random_pair(1, T_MAX);
    wait_done("clean start");

    $display("[%0d] malformed: every malformed locator packet", cycle);
    for (int cut = 0; cut < LOCATOR_BEATS - 1; cut++) begin
      model.chosen.delete();
      model.choose_random($urandom_range(T_MAX, 1), 0, LAST_DATA);
      model.push_locator(model.chosen.size(), FORM_EARLY, cut);
      model.push_sector();
      model.push_random_pair(1, T_MAX);
    end
    model.chosen.delete();
    model.choose_random(12, 0, LAST_DATA);
    model.push_locator(12, FORM_MISSING);
    model.push_sector();
    model.push_random_pair(1, T_MAX);
    for (int cut = 0; cut < LOCATOR_BEATS - 1; cut++) begin
      model.chosen.delete();
      model.choose_random(20, 0, LAST_DATA);
      model.push_locator(20, FORM_EXTRA, cut);
      model.push_sector();
      model.push_random_pair(1, T_MAX);
    end

    $display("[%0d] malformed: unknown types and bad configuration packets", cycle);
    model.push_unknown(4'h0, 1);
    model.push_random_pair(1, T_MAX);
    model.push_unknown(4'h3, 3);
    model.push_random_pair(1, T_MAX);
    model.push_unknown(4'hf, 1);
    model.push_unknown(4'h9, 6);
    model.push_random_pair(1, T_MAX);
    model.push_config(4'b1111, 6'd0, 1'b0);
    model.push_random_pair(1, 20);
    model.push_config(4'b0000, 6'd1);
    model.push_random_pair(30, T_MAX);
    model.push_config(4'b1111, 6'd10);
    model.push_random_pair(5, 15);
    model.push_random_pair(5, 15);

    $display("[%0d] malformed: wrong din_last", cycle);
    model.push_random_locator(10);
    model.push_sector(LAST_MISSING);
    model.push_random_pair(1, T_MAX);
    model.push_random_locator(10);
    model.push_sector(LAST_EXTRA);
    model.push_random_pair(1, T_MAX);
    model.push_random_locator(10);
    model.push_sector(LAST_EARLY);
    for (int i = 0; i < 8; i++) model.push_random_pair(0, T_MAX);
    wait_done("malformed");
  endtask

  task automatic run_config();
    int thresholds[9] = '{0, 1, 2, 4, 8, 16, 32, 63, 39};
    int count;
    int first;
    int start;

    $display("[%0d] config: thresholds by locator order", cycle);
    set_stalls(20, 6, 10, 4, 10, 6);
    model.push_random_pair(THRESHOLD_RESET, THRESHOLD_RESET);
    model.push_random_pair(THRESHOLD_RESET + 1, THRESHOLD_RESET + 1);
    foreach (thresholds[i]) begin
      model.push_config(4'b1111, THRESHOLD_BITS'(thresholds[i]));
      count = (thresholds[i] > T_MAX) ? T_MAX : thresholds[i];
      model.push_random_pair(count, count);
      if (count < T_MAX) model.push_random_pair(count + 1, count + 1);
      if (i == 3) begin
        model.push_config(4'b0000, 6'd3);
        model.push_random_pair(4, 4);
        model.push_random_pair(5, 5);
        model.push_config(4'b1111, 6'd2, 1'b0);
        model.push_random_pair(3, 3);
      end
    end
    wait_done("thresholds");

    $display("[%0d] config: engines 0 and 1 only", cycle);
    set_stalls(0, 1, 0, 1, 0, 1);
    model.push_config(4'b0011, 6'd20);
    step(50);
    first = model.entry_tag.size();
    start = cycle;
    for (int i = 0; i < 2 * CONTEXTS + 1; i++) model.push_random_pair(0, T_MAX);
    wait_done("engines 0 and 1");
    check_capacity(first, 2 * CONTEXTS + 1, start, "engines 0 and 1");

    $display("[%0d] config: zero mask keeps engines 0 and 1", cycle);
    model.push_config(4'b0000, 6'd1);
    step(50);
    first = model.entry_tag.size();
    start = cycle;
    for (int i = 0; i < 2 * CONTEXTS + 1; i++) model.push_random_pair(0, T_MAX);
    wait_done("zero mask");
    check_capacity(first, 2 * CONTEXTS + 1, start, "zero mask");

    $display("[%0d] config: engines 2 and 3 only", cycle);
    model.push_config(4'b1100, 6'd20);
    step(50);
    first = model.entry_tag.size();
    start = cycle;
    for (int i = 0; i < 2 * CONTEXTS + 1; i++) model.push_random_pair(0, T_MAX);
    wait_done("engines 2 and 3");
    check_capacity(first, 2 * CONTEXTS + 1, start, "engines 2 and 3");

    $display("[%0d] config: engines disabled with sectors in them", cycle);
    model.push_config(4'b1111, 6'd20);
    for (int i = 0; i < 12; i++) model.push_sector();
    while (model.din_queue_data.size() > 0 || din_busy) step();
    step(100);
    model.push_config(4'b0001, 6'd12);
    for (int i = 0; i < 12; i++) model.push_random_locator($urandom_range(T_MAX, 0));
    for (int i = 0; i < 6; i++) model.push_random_pair(0, T_MAX);
    wait_done("disabled engines");

    $display("[%0d] config: mask changes in mid-traffic", cycle);
    set_stalls(20, 6, 20, 6, 20, 10);
    for (int i = 0; i < 32; i++) begin
      if (i % 4 == 0) model.push_config(4'($urandom_range(15, 1)), THRESHOLD_BITS'($urandom_range(40, 0)));
      model.push_random_pair(0, T_MAX);
    end
    model.push_config(4'b0000, 6'd0);
    for (int i = 0; i < 8; i++) model.push_random_pair(0, T_MAX);
    model.push_config(4'b1111, 6'd32);
    for (int i = 0; i < 4; i++) model.push_random_pair(0, T_MAX);
    wait_done("mid-traffic");
  endtask

  task automatic run_pending();
    int beats;
    int sectors;

    $display("[%0d] pending: 70 locators and no data", cycle);
    for (int i = 0; i < 70; i++) model.push_random_locator($urandom_range(T_MAX, 0));
    step(200);
    wait_quiet(400);
    beats = loc_beats_accepted;
    $display("[%0d] pending: %0d locator beats taken (%0d packets) with no data", cycle, beats,
             beats / LOCATOR_BEATS);
    if (beats < QUEUE_ENTRIES * LOCATOR_BEATS)
      fail($sformatf("loc_ready fell after %0d beats, before %0d locators were pending", beats, QUEUE_ENTRIES));
    if (beats >= (QUEUE_ENTRIES + 2) * LOCATOR_BEATS)
      fail($sformatf("%0d locator beats taken with %0d queue entries", beats, QUEUE_ENTRIES));

    $display("[%0d] pending: data behind the locators, out of order at the engines", cycle);
    set_stalls(30, 10, 30, 10, 30, 20, 3);
    for (int i = 0; i < 70; i++) model.push_sector();
    for (int i = 0; i < 40; i++) model.push_random_pair(0, T_MAX);
    wait_done("locators ahead");

    $display("[%0d] pending: data ahead of the locators", cycle);
    set_stalls(0, 1, 0, 1, 0, 1);
    for (int i = 0; i < 40; i++) model.push_sector();
    step(200);
    wait_quiet(400);
    sectors = din_beats_accepted / SECTOR_BEATS - 110;
    $display("[%0d] pending: %0d sectors taken with no locator", cycle, sectors);
    if (sectors < ENGINES * 2 * CONTEXTS)
      fail($sformatf("din_ready fell after %0d sectors without locators, the engines hold %0d", sectors,
                     ENGINES * 2 * CONTEXTS));
    set_stalls(20, 6, 0, 1, 10, 10);
    for (int i = 0; i < 40; i++) model.push_random_locator($urandom_range(T_MAX, 0));
    wait_done("data ahead");
  endtask

  task automatic run_alias();
    $display("[%0d] alias: engine 0 alone with the locators ahead", cycle);
    set_stalls(0, 1, 10, 4, 10, 8);
    model.push_config(4'b0001, 6'd25);
    for (int i = 0; i < 64; i++) model.push_random_locator($urandom_range(T_MAX, 0));
    for (int i = 0; i < 20; i++) model.push_sector();
    model.push_config(4'b1111, 6'd15);
    for (int i = 0; i < 44; i++) model.push_sector();
    for (int i = 0; i < 40; i++) model.push_random_pair(0, T_MAX);
    wait_done("alias");
  endtask

  task automatic run_uncorrectable();
    int count;

    $display("[%0d] uncorrectable: reference locator cases", cycle);
    set_stalls(10, 4, 10, 4, 10, 8);
    for (int c = 0; c < CASE_LIMIT && case_words[c * CASE_WORDS] !== '1; c++) begin
      model.chosen.delete();
      count = int'(case_words[c * CASE_WORDS][127:120]);
      for (int i = 0; i < count; i++) model.chosen.push_back(int'(case_words[c * CASE_WORDS + 1 + i][SYMBOL_BITS-1:0]));
      model.push_locator(count);
      model.push_sector();
    end

    $display("[%0d] uncorrectable: degree above 40", cycle);
    for (int degree = T_MAX + 1; degree < 64; degree += 3) begin
      model.chosen.delete();
      model.choose_random($urandom_range(T_MAX, 0), 0, LAST_DATA);
      model.push_locator(degree);
      model.push_sector();
    end
    model.chosen.delete();
    model.choose_random(T_MAX, FIRST_DATA, LAST_DATA);
    model.push_locator(63);
    model.push_sector();

    $display("[%0d] uncorrectable: degree and roots that differ", cycle);
    for (int i = 0; i < 4; i++) begin
      count = $urandom_range(T_MAX - 1, 2);
      model.chosen.delete();
      model.choose_random(count, 0, LAST_DATA);
      model.push_locator(count + 1);
      model.push_sector();
      model.chosen.delete();
      model.choose_random(count, 0, LAST_DATA);
      model.push_locator(count - 1);
      model.push_sector();
    end
    model.chosen.delete();
    model.choose_random(3, FIRST_DATA, LAST_DATA);
    model.push_locator(0);
    model.push_sector();

    $display("[%0d] uncorrectable: roots outside the code", cycle);
    for (int i = 0; i < 4; i++) begin
      model.chosen.delete();
      model.choose_random($urandom_range(4, 1), CODE_POSITIONS, FIELD_ORDER - 1);
      model.choose_random($urandom_range(T_MAX, model.chosen.size() + 1), 0, LAST_DATA);
      model.push_locator(model.chosen.size());
      model.push_sector();
    end
    model.chosen.delete();
    model.choose_random(T_MAX, CODE_POSITIONS, FIELD_ORDER - 1);
    model.push_locator(T_MAX);
    model.push_sector();

    $display("[%0d] uncorrectable: degree 0 and a malformed locator", cycle);
    model.chosen.delete();
    model.push_locator(0);
    model.push_sector();
    model.chosen.delete();
    model.choose_random(8, 0, LAST_DATA);
    model.push_locator(8, FORM_EARLY, 2);
    model.push_sector();
    model.chosen.delete();
    model.push_locator(0);
    model.push_sector();
    wait_done("uncorrectable");
  endtask

  task automatic run_backpressure();
    $display("[%0d] backpressure: random degrees and gaps on all three streams", cycle);
    set_stalls(40, 12, 30, 8, 30, 20, 2);
    for (int i = 0; i < 96; i++) model.push_random_pair(0, T_MAX);
    wait_done("backpressure");
  endtask

  task automatic run_reset();
    localparam int RESET_CUTS = 7;
    int first;
    int target;

    // Run the scan clocks, which functional mode must ignore
    scan_clock_on = 1'b1;

    $display("[%0d] reset: traffic with errors and a configuration, scan clocks running", cycle);
    set_stalls(20, 6, 20, 6, 20, 10);
    model.push_config(4'b0001, 6'd5);
    model.chosen.delete();
    model.choose_random(6, 0, LAST_DATA);
    model.push_locator(6, FORM_EARLY, 1);
    model.push_sector(LAST_MISSING);
    for (int i = 0; i < 12; i++) model.push_random_pair(0, T_MAX);

    for (int r = 0; r < RESET_CUTS; r++) begin
      // Cut an output sector, a data sector or a locator packet in a random beat
      case (r % 3)
        0: step($urandom_range(SEARCH_CYCLES, 100));
        1: step($urandom_range(1500, 50));
        default: step($urandom_range(60, 5));
      endcase
      target = $urandom_range(SECTOR_BEATS - 2, 1);
      for (int i = 0; i < 2 * SEARCH_CYCLES; i++) begin
        if (r % 3 == 0 && out_beat == target) break;
        if (r % 3 == 1 && din_busy && din_beats_accepted % SECTOR_BEATS == target) break;
        if (r % 3 == 2 && loc_busy && loc_beats_accepted % LOCATOR_BEATS == target % LOCATOR_BEATS) break;
        step();
      end
      $display("[%0d] reset %0d: output beat %0d, data beat %0d offered %b, locator beats %0d offered %b", cycle,
               r + 1, out_beat, din_beats_accepted % SECTOR_BEATS, din_busy, loc_beats_accepted, loc_busy);

      // Reset the last cut in test mode first, then in functional mode like the others
      if (r == RESET_CUTS - 1) test_mode_reset();

      // Offer the new streams during the reset
      reset_begin();
      set_stalls(0, 1, 0, 1, 0, 1);
      first = model.entry_tag.size();
      for (int i = 0; i < SECTORS_IN_FLIGHT; i++) begin
        if (i < 4) model.push_random_pair(THRESHOLD_RESET + (i % 2), THRESHOLD_RESET + (i % 2));
        else model.push_random_pair(0, T_MAX);
      end
      reset_end();
      wait_done($sformatf("reset %0d", r + 1));
      check_first_round(first, SECTORS_IN_FLIGHT, $sformatf("after reset %0d", r + 1));

      // Traffic for the next reset to cut
      set_stalls(20, 6, 20, 6, 20, 10);
      if (r % 2 == 0) begin
        model.push_config(4'b0010, 6'd7);
        model.push_unknown(4'h5, 2);
        model.push_random_locator(9);
        model.push_sector(LAST_EXTRA);
      end
      for (int i = 0; i < 16; i++) model.push_random_pair(0, T_MAX);
    end
    wait_done("reset");
  endtask

  task automatic run_threshold_equal();
    localparam int MIDSTREAM_THRESHOLD = 17;

    // Stay at the reset value, before any configuration packet
    $display("[%0d] threshold_equal: threshold %0d from reset, sectors with %0d, %0d and %0d roots", cycle,
             THRESHOLD_RESET, THRESHOLD_RESET - 1, THRESHOLD_RESET, THRESHOLD_RESET + 1);
    set_stalls(10, 4, 10, 4, 10, 8);
    for (int count = THRESHOLD_RESET - 1; count <= THRESHOLD_RESET + 1; count++) model.push_random_pair(count, count);

    // No sector can have fewer roots than a threshold of 0, so only the equal and higher counts are sent.
    // The sector with one root fewer than the next threshold must still be flagged under this one.
    $display("[%0d] threshold_equal: threshold 0, sectors with 0, 1 and %0d roots", cycle, MIDSTREAM_THRESHOLD - 1);
    model.push_config(4'b1111, 6'd0);
    model.push_random_pair(0, 0);
    model.push_random_pair(1, 1);
    model.push_random_pair(MIDSTREAM_THRESHOLD - 1, MIDSTREAM_THRESHOLD - 1);

    // Change the threshold behind the sectors in flight
    $display("[%0d] threshold_equal: threshold %0d in mid-stream, sectors with %0d, %0d, %0d and 0 roots", cycle,
             MIDSTREAM_THRESHOLD, MIDSTREAM_THRESHOLD - 1, MIDSTREAM_THRESHOLD, MIDSTREAM_THRESHOLD + 1);
    model.push_config(4'b1111, THRESHOLD_BITS'(MIDSTREAM_THRESHOLD));
    for (int count = MIDSTREAM_THRESHOLD - 1; count <= MIDSTREAM_THRESHOLD + 1; count++)
      model.push_random_pair(count, count);
    model.push_random_pair(0, 0);

    // Check that the packet met sectors of the old thresholds
    while (model.loc_queue_data.size() > 0 || loc_busy) step();
    $display("[%0d] threshold_equal: last configuration packet taken, %0d sectors out, %0d locators sent", cycle,
             model.completed, model.entry_tag.size());
    if (model.completed > 0)
      fail($sformatf("%0d sectors came out before the threshold changed in mid-stream", model.completed));
    wait_done("threshold_equal");
  endtask

  // Causes of the relocate run's sectors
  localparam int CAUSE_NONE = 0;
  localparam int CAUSE_DEGREE = 1;
  localparam int CAUSE_MALFORMED = 2;
  localparam int CAUSE_MISMATCH = 3;
  localparam int CAUSES = 4;
  string cause_name[CAUSES] = '{"correctable", "degree above 40", "malformed locator", "root mismatch"};
  int relocate_cause[$];

  // Queue a sector with roots in the code, roots beyond it and the stated degree
  function automatic void push_relocate(int cause, int roots, int outside, int degree, int form = FORM_GOOD,
                                        int cut = 0);
    model.chosen.delete();
    model.choose_random(outside, CODE_POSITIONS, FIELD_ORDER - 1);
    model.choose_random(roots + outside, 0, LAST_DATA);
    model.push_locator(degree, form, cut);
    model.push_sector();
    relocate_cause.push_back(cause);
  endfunction

  // Every cause must give a sector whose flag the count alone would not set, beside correctable sectors one
  // root below and at the threshold
  function automatic int check_relocate_cases(int threshold);
    bit found_cause[CAUSES] = '{default: 1'b0};
    bit found_below = 1'b0;
    bit found_at = 1'b0;
    int differ = 0;
    for (int n = 0; n < relocate_cause.size(); n++) begin
      if (int'(model.entry_threshold[n]) != threshold) continue;
      if (model.expect_over_threshold(n) != model.count_reaches_threshold(n)) begin
        differ++;
        found_cause[relocate_cause[n]] = 1'b1;
      end
      if (relocate_cause[n] == CAUSE_NONE && !model.expect_uncorrectable(n)) begin
        if (model.entry_found[n] == threshold - 1) found_below = 1'b1;
        if (model.entry_found[n] == threshold) found_at = 1'b1;
      end
    end
    for (int cause = CAUSE_DEGREE; cause < CAUSES; cause++)
      if (!found_cause[cause])
        fail($sformatf("relocate: no %s sector at threshold %0d whose flag differs from the count rule",
                       cause_name[cause], threshold));
    if (!found_below || !found_at)
      fail($sformatf("relocate: threshold %0d lacks a correctable sector one root below it or at it", threshold));
    return differ;
  endfunction

  task automatic run_relocate();
    localparam int MIDSTREAM_THRESHOLD = 12;
    int threshold;
    int differ;
    string outcome;

    // Stay at the reset value, before any configuration packet
    threshold = THRESHOLD_RESET;
    $display("[%0d] relocate: threshold %0d from reset", cycle, threshold);
    set_stalls(10, 4, 10, 4, 10, 8);
    relocate_cause.delete();
    push_relocate(CAUSE_NONE, threshold - 1, 0, threshold - 1);
    push_relocate(CAUSE_DEGREE, threshold - 1, 0, T_MAX + 1);
    push_relocate(CAUSE_NONE, threshold, 0, threshold);
    push_relocate(CAUSE_MALFORMED, threshold - 1, 0, threshold - 1, FORM_EARLY, 2);
    push_relocate(CAUSE_MISMATCH, threshold - 1, 0, threshold);
    push_relocate(CAUSE_MISMATCH, threshold - 1, 0, threshold - 2);
    push_relocate(CAUSE_DEGREE, threshold + 1, 0, MALFORMED_DEGREE);

    // Change the threshold behind the sectors in flight. One mismatch has a root beyond the code, which
    // the search can't find.
    threshold = MIDSTREAM_THRESHOLD;
    $display("[%0d] relocate: threshold %0d in mid-stream", cycle, threshold);
    model.push_config(4'b1111, THRESHOLD_BITS'(threshold));
    push_relocate(CAUSE_MALFORMED, threshold - 1, 0, threshold - 1, FORM_MISSING);
    push_relocate(CAUSE_NONE, threshold - 1, 0, threshold - 1);
    push_relocate(CAUSE_DEGREE, threshold - 1, 0, MALFORMED_DEGREE);
    push_relocate(CAUSE_NONE, threshold, 0, threshold);
    push_relocate(CAUSE_MISMATCH, threshold - 1, 1, threshold);
    push_relocate(CAUSE_MISMATCH, threshold - 1, 0, threshold - 3);
    push_relocate(CAUSE_MISMATCH, threshold + 1, 0, threshold);

    // List each sector with its flag under this rule and under the count alone
    for (int n = 0; n < relocate_cause.size(); n++) begin
      outcome = $sformatf("flag %b, count rule %b", model.expect_over_threshold(n), model.count_reaches_threshold(n));
      if (model.expect_over_threshold(n) != model.count_reaches_threshold(n)) outcome = {outcome, ", differs"};
      $display("[%0d] relocate: sector %0d tag %h, %s, degree %0d, %0d roots, threshold %0d: %s", cycle, n,
               model.entry_tag[n], cause_name[relocate_cause[n]], model.entry_degree[n], model.entry_found[n],
               model.entry_threshold[n], outcome);
    end
    differ = check_relocate_cases(THRESHOLD_RESET) + check_relocate_cases(MIDSTREAM_THRESHOLD);
    $display("[%0d] relocate: %0d sectors whose flag differs from the count rule", cycle, differ);

    // Check that the packet met sectors of the old threshold
    while (model.loc_queue_data.size() > 0 || loc_busy) step();
    $display("[%0d] relocate: last configuration packet taken, %0d sectors out, %0d locators sent", cycle,
             model.completed, model.entry_tag.size());
    if (model.completed > 0)
      fail($sformatf("%0d sectors came out before the threshold changed in mid-stream", model.completed));
    wait_done("relocate");
  endtask

  // A locator delivery to an engine whose staging register is full must not hold the locators of the others
  task automatic run_stalled_delivery();
    localparam int SETTLE = 300;
    int number;
    int arrival;
    int latency;
    int limit;

    $display("[%0d] stalled_delivery: engine 0 alone", cycle);
    model.push_config(4'b0001, THRESHOLD_RESET);
    wait_streams();
    step(SETTLE);

    $display("[%0d] stalled_delivery: %0d pairs for the %0d contexts of engine 0", cycle, CONTEXTS + 2, CONTEXTS);
    for (int i = 0; i < CONTEXTS + 2; i++) model.push_random_pair(0, T_MAX);
    wait_streams();
    step(SETTLE);

    $display("[%0d] stalled_delivery: engine 3 alone, one more pair", cycle);
    model.push_config(4'b1000, THRESHOLD_RESET);
    wait_streams();
    step(SETTLE);
    number = model.entry_tag.size();
    model.push_random_pair(0, T_MAX);
    wait_streams();
    arrival = (loc_accept_cycle > din_accept_cycle) ? loc_accept_cycle : din_accept_cycle;
    $display("[%0d] stalled_delivery: sector %0d in, last locator beat at %0d, last data beat at %0d", cycle,
             number, loc_accept_cycle, din_accept_cycle);
    wait_done("stalled_delivery");

    latency = model.entry_out_cycle[number] - arrival;
    limit = SEARCH_CYCLES + DRAIN_LATENCY + START_BOUND;
    $display("[%0d] stalled_delivery: sector %0d out %0d cycles after both halves, limit %0d (search %0d, drain %0d, start %0d)",
             cycle, number, latency, limit, SEARCH_CYCLES, DRAIN_LATENCY, START_BOUND);
    if (latency > limit)
      fail($sformatf("stalled_delivery: sector %0d (tag %h) out %0d cycles after its locator and data, limit %0d",
                     number, model.entry_tag[number], latency, limit));
  endtask

  // Both streams offer beats while rst_n falls and rises, at several phases of the clock and of the packets
  task automatic run_reset_ready();
    localparam int CUTS = 9;
    real phases[3] = '{0.1, 0.5, 0.9};
    int loc_room = 0;
    int din_room = 0;
    int target;

    for (int r = 0; r < CUTS; r++) begin
      // Queue more traffic than the cut can take
      set_stalls(0, 1, 0, 1, 0, 1);
      for (int i = 0; i < 8; i++) model.push_random_pair(0, T_MAX);
      target = loc_beats_accepted + LOCATOR_BEATS * (1 + r / 3) + r % LOCATOR_BEATS;
      while (loc_beats_accepted < target || !loc_busy || !din_busy) step();

      // Pull rst_n low between two edges
      @(posedge clk);
      #(phases[r % 3] * period_ns);
      output_armed = 1'b0;
      flags_armed = 1'b0;
      rst_n = 1'b0;
      $display("[%0d] reset_ready %0d: rst_n low %.1f cycles after an edge, at locator beat %0d and data beat %0d",
               cycle, r + 1, phases[r % 3], loc_beats_accepted % LOCATOR_BEATS, din_beats_accepted % SECTOR_BEATS);
      while (reset_edges <= RESET_SETTLE) step();
      $display("[%0d] reset_ready %0d: loc_valid loc_ready din_valid din_ready %b after edge %0d, %b after edge %0d",
               cycle, r + 1, room_ports, READY_FALL_EDGES - 1, fall_ports, READY_FALL_EDGES);
      if (!fall_ports[3] || !fall_ports[1])
        fail($sformatf("reset_ready %0d: a stream was not offered at edge %0d of the reset (loc_valid %b, din_valid %b)",
                       r + 1, READY_FALL_EDGES + 1, fall_ports[3], fall_ports[1]));
      if (room_ports[2]) loc_room++;
      if (room_ports[0]) din_room++;

      // Offer new streams through the release
      clear_streams();
      for (int i = 0; i < 4; i++) model.push_random_pair(0, T_MAX);
      while (reset_edges < RESET_CYCLES) step();
      @(posedge clk);
      #(phases[(r + 1) % 3] * period_ns);
      release_reset();
      while (release_edges <= RELEASE_SETTLE) step();
      $display("[%0d] reset_ready %0d: rst_n high %.1f cycles after an edge, loc_valid loc_ready din_valid din_ready %b after edge %0d",
               cycle, r + 1, phases[(r + 1) % 3], release_ports, RELEASE_SETTLE);
      if (release_ports != 4'b1111)
        fail($sformatf("reset_ready %0d: no transfer on both streams at edge %0d of the release (loc %b%b, din %b%b)",
                       r + 1, RELEASE_SETTLE + 1, release_ports[3], release_ports[2], release_ports[1],
                       release_ports[0]));
      wait_done($sformatf("reset_ready %0d", r + 1));
    end

    // Check that some cut found each input slice with room just before the reset reached it
    $display("[%0d] reset_ready: loc_ready high after edge %0d in %0d of %0d cuts, din_ready in %0d", cycle,
             READY_FALL_EDGES - 1, loc_room, CUTS, din_room);
    if (loc_room == 0 || din_room == 0)
      fail($sformatf("reset_ready: loc_ready high after edge %0d in %0d cuts and din_ready in %0d, so a slice with room was never cut",
                     READY_FALL_EDGES - 1, loc_room, din_room));
  endtask

  // Check the end of a run
  task automatic finish_run();
    int missing = 0;
    step(500);
    for (int n = 0; n < model.paired(); n++) begin
      if (!model.entry_seen[n]) begin
        missing++;
        if (missing <= 4) fail($sformatf("sector %0d (tag %h) never came out", n, model.entry_tag[n]));
      end
    end
    if (model.entry_tag.size() != model.sector_raw.size())
      fail($sformatf("run sent %0d locators and %0d sectors", model.entry_tag.size(), model.sector_raw.size()));
    if (out_beat != 0) fail($sformatf("output stopped at beat %0d of a sector", out_beat));
    if (loc_error != model.loc_error_expected)
      fail($sformatf("loc_error %b at the end, expected %b", loc_error, model.loc_error_expected));
    if (din_error != model.din_error_expected)
      fail($sformatf("din_error %b at the end, expected %b", din_error, model.din_error_expected));
    $display("[%0d] %s: %0d sectors checked, %0d errors", cycle, test_name, model.completed, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s", first_reason);
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model.tag_base = $urandom_range(65535, 0);
    cycle_limit = 80 * SEARCH_CYCLES;
    $display("[0] %s, seed %0d, period %0d ps, P = %0d, search %0d cycles", test_name, seed, period_ps,
             POSITIONS, SEARCH_CYCLES);

    model.field_setup();
    check_locator_cases();

    rst_n = 1'b0;
    reset_begin();
    reset_end();

    case (test_name)
      "workload": run_workload();
      "basic": run_basic();
      "positions": run_positions();
      "malformed": run_malformed();
      "config": run_config();
      "pending": run_pending();
      "alias": run_alias();
      "uncorrectable": run_uncorrectable();
      "backpressure": run_backpressure();
      "reset": run_reset();
      "threshold_equal": run_threshold_equal();
      "relocate": run_relocate();
      "stalled_delivery": run_stalled_delivery();
      "reset_ready": run_reset_ready();
      default: stop_run($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
