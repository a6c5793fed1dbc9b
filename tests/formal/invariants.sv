// Inductive invariants for the guard proof

module guard_invariants
  import pcse_pkg::*;
(
  input logic clk
);

  localparam int SLOTS = SEQUENCE_FIFO_DEPTH;
  localparam int NUMBERS = 2**SEQUENCE_BITS;

  typedef logic [SEQUENCE_BITS-1:0] number_t;

  logic                      checking;
  logic                      top_reset_n;

  // Design state under the proof
  number_t                   next_sequence;
  number_t                   data_sequence;
  logic [6:0]                committed;
  logic [NUMBERS-1:0]        sequence_valid;
  logic [2:0]                state;
  logic [1:0]                loc_engine;
  logic [1:0]                data_choice;
  logic [2:0]                loc_count;
  logic [1:0]                in_flight;
  logic [ENGINES-1:0][3:0]   count;
  logic [ENGINES-1:0][2:0]   read_pointer;
  logic [ENGINES-1:0][2:0]   write_pointer;
  logic [ENGINES-1:0][SLOTS-1:0][SEQUENCE_BITS-1:0] slot_number;
  logic [ENGINES-1:0]        push;
  logic [ENGINES-1:0]        pop;
  logic [ENGINES-1:0]        head_arrived;
  logic [ENGINES-1:0]        loc_ready_seen;
  logic [ENGINES-1:0]        loc_valid;
  logic [ENGINES-1:0]        stage_full;
  logic [ENGINES-1:0][2:0]   stage_beats;
  logic [ENGINES-1:0][1:0]   slice_beats;
  logic [ENGINES-1:0]        slice_ready;
  logic [ENGINES-1:0]        slice_spare;
  logic [ENGINES-1:0]        held;
  logic [ENGINES-1:0]        unload;

  // Ghost state
  logic [ENGINES-1:0][SLOTS-1:0][4:0] younger_pops;
  logic [ENGINES-1:0][SLOTS-1:0][ENGINES-1:0][3:0] older_left;
  logic [ENGINES-1:0][2:0]   skips;
  logic [ENGINES-1:0][3:0]   quiet;
  logic [3:0]                since_choice;
  logic [3:0]                settled;
  logic signed [7:0]         gap;
  logic [ENGINES-1:0][3:0]   arrived_in;
  logic [ENGINES-1:0]        unloaded;

  // Derived values
  logic signed [7:0]         lead;
  logic [5:0]                queued;
  logic                      serving;
  logic [ENGINES-1:0][SLOTS-1:0][SEQUENCE_BITS-1:0] slot_age;
  logic [ENGINES-1:0][SLOTS-1:0][2:0] position;
  logic [ENGINES-1:0][SLOTS-1:0] occupied;
  logic [ENGINES-1:0][SEQUENCE_BITS-1:0] head_number;
  logic [ENGINES-1:0][SEQUENCE_BITS-1:0] head_age;
  logic [ENGINES-1:0][ENGINES-1:0][3:0] head_older_left;
  logic [NUMBERS-1:0]        queued_numbers;
  logic [ENGINES-1:0][SLOTS-1:0] arrived;
  logic [ENGINES-1:0]        completes;
  logic [5:0]                arrived_total;
  logic                      table_write;
  number_t                   read_sequence;
  number_t                   serve_age;
  logic                      serve_written;
  logic [ENGINES-1:0]        head_written;

  assign top_reset_n = pcse_formal.u_top.top_rst_n;
  assign checking = pcse_formal.checking;

  assign next_sequence = pcse_formal.u_top.u_intake.next_sequence;
  assign data_sequence = pcse_formal.u_top.u_dispatch.data_sequence;
  assign committed = pcse_formal.u_top.u_intake.committed;
  assign sequence_valid = pcse_formal.u_top.u_locq.sequence_valid;
  assign state = pcse_formal.u_top.u_dispatch.state;
  assign loc_engine = pcse_formal.u_top.u_dispatch.loc_engine;
  assign data_choice = pcse_formal.u_top.u_dispatch.data_choice;
  assign loc_count = pcse_formal.u_top.u_dispatch.loc_count;
  assign read_sequence = pcse_formal.u_top.u_dispatch.read_sequence;
  assign head_arrived = pcse_formal.u_top.u_dispatch.head_arrived;
  assign loc_ready_seen = pcse_formal.u_top.u_dispatch.loc_ready_seen;
  assign loc_valid = pcse_formal.u_top.engine_loc_valid;
  assign table_write = pcse_formal.u_top.u_locq.table_write;
  assign in_flight = 2'(pcse_formal.u_top.u_intake.in_locator) + 2'(pcse_formal.u_top.u_intake.write_valid)
                     + 2'(pcse_formal.u_top.u_locq.table_write);

  assign stage_full = {pcse_formal.u_top.u_engine3.u_stage.full, pcse_formal.u_top.u_engine2.u_stage.full,
                       pcse_formal.u_top.u_engine1.u_stage.full, pcse_formal.u_top.u_engine0.u_stage.full};
  assign stage_beats = {pcse_formal.u_top.u_engine3.u_stage.beat_count, pcse_formal.u_top.u_engine2.u_stage.beat_count,
                        pcse_formal.u_top.u_engine1.u_stage.beat_count, pcse_formal.u_top.u_engine0.u_stage.beat_count};
  assign slice_ready = {pcse_formal.u_top.u_engine3.u_stage.u_input_slice.in_ready,
                        pcse_formal.u_top.u_engine2.u_stage.u_input_slice.in_ready,
                        pcse_formal.u_top.u_engine1.u_stage.u_input_slice.in_ready,
                        pcse_formal.u_top.u_engine0.u_stage.u_input_slice.in_ready};
  assign slice_spare = {pcse_formal.u_top.u_engine3.u_stage.u_input_slice.spare_valid,
                        pcse_formal.u_top.u_engine2.u_stage.u_input_slice.spare_valid,
                        pcse_formal.u_top.u_engine1.u_stage.u_input_slice.spare_valid,
                        pcse_formal.u_top.u_engine0.u_stage.u_input_slice.spare_valid};
  assign held = {pcse_formal.u_top.u_engine3.u_stage.held, pcse_formal.u_top.u_engine2.u_stage.held,
                 pcse_formal.u_top.u_engine1.u_stage.held, pcse_formal.u_top.u_engine0.u_stage.held};
  assign unload = {pcse_formal.u_top.u_engine3.start, pcse_formal.u_top.u_engine2.start,
                   pcse_formal.u_top.u_engine1.start, pcse_formal.u_top.u_engine0.start};
  assign slice_beats[0] = 2'(pcse_formal.u_top.u_engine0.u_stage.u_input_slice.out_valid) + 2'(slice_spare[0]);
  assign slice_beats[1] = 2'(pcse_formal.u_top.u_engine1.u_stage.u_input_slice.out_valid) + 2'(slice_spare[1]);
  assign slice_beats[2] = 2'(pcse_formal.u_top.u_engine2.u_stage.u_input_slice.out_valid) + 2'(slice_spare[2]);
  assign slice_beats[3] = 2'(pcse_formal.u_top.u_engine3.u_stage.u_input_slice.out_valid) + 2'(slice_spare[3]);

  assign queued = 6'(count[0]) + 6'(count[1]) + 6'(count[2]) + 6'(count[3]);
  assign lead = $signed({1'b0, committed}) - $signed({2'b0, queued});
  assign serving = state == 3'd1 || state == 3'd2;
  assign serve_age = number_t'(data_sequence - read_sequence);
  assign serve_written = $signed({2'b0, serve_age}) + $signed({gap[7], gap}) >= 9'sd1;

  // Read the FIFOs. Keep every cast of a loop variable out of select indices, because
  // yosys-slang elaborates such a select to an unknown value that the solver leaves free.
  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_fifo
    assign count[engine] = pcse_formal.u_top.u_dispatch.fifo_count[engine];
    assign read_pointer[engine] = pcse_formal.u_top.u_dispatch.fifo_read[engine];
    assign write_pointer[engine] = pcse_formal.u_top.u_dispatch.fifo_write[engine];
    assign push[engine] = pcse_formal.u_top.u_dispatch.fifo_push[engine];
    assign pop[engine] = pcse_formal.u_top.u_dispatch.fifo_pop[engine];
    assign head_number[engine] = slot_number[engine][read_pointer[engine]];
    assign head_age[engine] = slot_age[engine][read_pointer[engine]];
    assign head_older_left[engine] = older_left[engine][read_pointer[engine]];
    assign head_written[engine] = $signed({2'b0, head_age[engine]}) + $signed({gap[7], gap}) >= 9'sd1;

    logic [SLOTS-1:0] completed;

    assign completes[engine] = table_write && completed != '0;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      assign completed[slot] = occupied[engine][slot]
                               && $signed({2'b0, slot_age[engine][slot]}) + $signed({gap[7], gap}) == 9'sd0;
      assign slot_number[engine][slot] = pcse_formal.u_top.u_dispatch.fifo_memory[engine][slot];
      assign slot_age[engine][slot] = number_t'(data_sequence - slot_number[engine][slot]);
      assign position[engine][slot] = 3'(3'(slot) - read_pointer[engine]);
      assign occupied[engine][slot] = 4'(position[engine][slot]) < count[engine];
      assign arrived[engine][slot] = occupied[engine][slot]
                                     && $signed({2'b0, slot_age[engine][slot]}) + $signed({gap[7], gap}) >= 9'sd1;
    end
  end

  // Mark the numbers that wait in a sequence FIFO
  always_comb begin
    queued_numbers = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (occupied[engine][slot]) begin
          queued_numbers = queued_numbers | (NUMBERS'(1) << slot_number[engine][slot]);
        end
      end
    end
  end

  assign arrived_total = 6'(arrived_in[0]) + 6'(arrived_in[1]) + 6'(arrived_in[2]) + 6'(arrived_in[3]);

  // Count, for each queued sector, the later sectors already delivered and the
  // earlier sectors still queued in each other FIFO
  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_order
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      always_ff @(posedge clk) begin
        if (push[engine] && write_pointer[engine] == 3'(slot)) begin
          younger_pops[engine][slot] <= '0;
          for (int other = 0; other < ENGINES; other++) begin
            older_left[engine][slot][other] <= count[other] - 4'(pop[other]);
          end
        end else begin
          for (int other = 0; other < ENGINES; other++) begin
            if (other != engine && pop[other]) begin
              if (older_left[engine][slot][other] != '0) begin
                older_left[engine][slot][other] <= older_left[engine][slot][other] - 1'b1;
              end else if (younger_pops[engine][slot] != 5'd31) begin
                younger_pops[engine][slot] <= younger_pops[engine][slot] + 1'b1;
              end
            end
          end
        end
      end
    end

    // Count later sectors delivered since the engine was last served
    always_ff @(posedge clk) begin
      if (!top_reset_n || pop[engine] || count[engine] == '0) begin
        skips[engine] <= '0;
      end else begin
        for (int other = 0; other < ENGINES; other++) begin
          if (other != engine && pop[other] && head_older_left[engine][other] == '0 && skips[engine] != 3'd7) begin
            skips[engine] <= skips[engine] + 1'b1;
          end
        end
      end
    end

    // Count the engine's queued sectors whose locator has arrived. They are the oldest of the FIFO, so
    // the count marks where arrived sectors end, and no sum over slots is needed.
    always_ff @(posedge clk) begin
      if (!top_reset_n) begin
        arrived_in[engine] <= '0;
      end else begin
        arrived_in[engine] <= arrived_in[engine] - 4'(pop[engine]) + 4'(completes[engine])
                              + 4'(push[engine] && $signed({gap[7], gap}) + $signed(9'(table_write)) >= 9'sd1);
      end
    end

    // Remember an unload for one cycle
    always_ff @(posedge clk) begin
      unloaded[engine] <= unload[engine];
    end

    // Count cycles since the engine last saw a locator beat
    always_ff @(posedge clk) begin
      if (!top_reset_n) begin
        quiet[engine] <= 4'd15;
      end else if (loc_valid[engine]) begin
        quiet[engine] <= '0;
      end else if (quiet[engine] != 4'd15) begin
        quiet[engine] <= quiet[engine] + 1'b1;
      end
    end
  end

  // Count table writes less sectors dispatched, which is the lead less the locators in flight. It steps by
  // one event at a time, where the lead itself is a difference of five counters.
  always_ff @(posedge clk) begin
    if (!top_reset_n) begin
      gap <= '0;
    end else begin
      gap <= gap + 8'(table_write) - 8'(pcse_formal.u_top.u_dispatch.sector_start);
    end
  end

  // Count cycles since the reset and since the last choice of a locator
  always_ff @(posedge clk) begin
    if (!top_reset_n) begin
      settled <= '0;
    end else if (settled != 4'd15) begin
      settled <= settled + 1'b1;
    end
    if (!top_reset_n) begin
      since_choice <= 4'd15;
    end else if (state == 3'd0 && pcse_formal.u_top.u_dispatch.loc_found) begin
      since_choice <= '0;
    end else if (since_choice != 4'd15) begin
      since_choice <= since_choice + 1'b1;
    end
  end

  // Reset, intake and delivery
  always_comb begin
    if (checking) begin
      settle_count: assert (pcse_formal.reset_cycles == 5'd31 ? settled >= 4'd12
                                                              : settled == 4'(pcse_formal.reset_cycles - 5'd19));

      first_slice: assert (settled != '0 || (!pcse_formal.u_top.u_intake.u_loc_slice.in_ready
                                             && !pcse_formal.u_top.u_intake.u_loc_slice.out_valid
                                             && !pcse_formal.u_top.u_intake.u_loc_slice.spare_valid));
      first_head: assert (settled >= 4'd2 || !pcse_formal.u_top.u_intake.head_valid);
      first_write: assert (settled >= 4'd3 || !pcse_formal.u_top.u_intake.write_valid);
      first_table: assert (settled >= 4'd4 || !pcse_formal.u_top.u_locq.table_write);
      first_listed: assert (settled >= 4'd5 || sequence_valid == '0);
      first_arrived: assert (settled >= 4'd6 || head_arrived == '0);

      committed_limit: assert (committed <= 7'd64);
      committed_full: assert (committed != 7'd64 || pcse_formal.u_top.u_intake.queue_full
                              || pcse_formal.u_top.u_intake.recent_start);
      stream_lead: assert (number_t'(next_sequence - data_sequence) == number_t'(lead));
      lead_range: assert (lead >= -8'sd32 && lead <= 8'sd64);
      gap_value: assert ($signed({gap[7], gap}) == $signed({lead[7], lead}) - $signed(9'(in_flight)));
      pending_count: assert ($signed({1'b0, committed}) == $signed(9'(in_flight)) + $signed(9'(arrived_total))
                             + (gap > 8'sd0 ? $signed({gap[7], gap}) : 9'sd0));
      if (table_write && gap < 8'sd0) begin
        write_done: assert (completes != '0 && (completes & (completes - 1'b1)) == '0);
      end
      write_alone: assert (!pcse_formal.u_top.u_intake.write_valid || !pcse_formal.u_top.u_intake.in_locator);
      write_number: assert (!(pcse_formal.u_top.u_intake.write_valid || pcse_formal.u_top.u_intake.in_locator)
                            || pcse_formal.u_top.u_intake.write_sequence == number_t'(next_sequence - 1'b1));
      table_number: assert (!pcse_formal.u_top.u_locq.table_write
                            || pcse_formal.u_top.u_locq.table_sequence == number_t'(next_sequence - number_t'(in_flight)));
      write_next: assert (!pcse_formal.u_top.u_locq.table_write
                          || pcse_formal.u_top.u_locq.table_sequence == number_t'(data_sequence + number_t'(gap)));

      choice_room: assert (pcse_formal.u_top.u_dispatch.sector_active || !pcse_formal.u_top.u_dispatch.data_found
                           || count[data_choice] < 4'd8);

      if (serving) begin
        serve_head: assert (count[loc_engine] != '0 && read_sequence == head_number[loc_engine]
                            && sequence_valid[read_sequence]);
        serve_number: assert (serve_age != '0 && serve_age <= 7'd56 && serve_written);
      end
      next_listed: assert (sequence_valid[data_sequence] == (gap > 8'sd0));
      idle_settled: assert (state != 3'd0 || since_choice >= 4'd8);
      state_code: assert (state <= 3'd4);
      first_choice: assert (state == 3'd0 || settled >= 4'd7);
      send_count: assert (state != 3'd4 || loc_count <= 3'd4);
      send_last: assert (state != 3'd4 || pcse_formal.u_top.u_dispatch.engine_loc_last == (loc_count == 3'd4));
      lookup_time: assert (state != 3'd1 || since_choice == '0);
      read_time: assert (state != 3'd2 || since_choice >= 4'd1);
      capture_time: assert (state != 3'd3 || since_choice >= 4'd2);
      send_time: assert (state != 3'd4 || since_choice >= 4'd3 + 4'(loc_count));
    end
  end

  // Each sequence number is listed exactly while its locator is pending and has arrived
  for (genvar number = 0; number < NUMBERS; number++) begin : g_number
    logic [7:0] taken_since;
    logic [7:0] sent_since;
    logic       waiting;

    assign taken_since = 8'(number_t'(next_sequence - number_t'(number)));
    assign sent_since = 8'(number_t'(data_sequence - number_t'(number)));
    assign waiting = $signed({1'b0, number_t'(number_t'(number) - data_sequence)}) < gap;

    always_comb begin
      if (checking) begin
        if (waiting) begin
          listed_waiting: assert (sequence_valid[number]);
        end
        if (sequence_valid[number]) begin
          listed_known: assert (waiting || queued_numbers[number]);
          listed_range: assert (taken_since != '0 && taken_since <= 8'd120);
        end
        if (sent_since != '0 && $signed({1'b0, sent_since}) + $signed({gap[7], gap}) <= 9'sd0) begin
          sent_queued: assert (queued_numbers[number]);
        end
        if (queued_numbers[number]) begin
          queued_age: assert (sent_since != '0 && sent_since <= 8'd56);
          listed_queued: assert (sequence_valid[number]
                                 == ($signed({1'b0, sent_since}) + $signed({gap[7], gap}) >= 9'sd1));
        end
      end
    end
  end

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine_check
    always_comb begin
      if (checking) begin
        fifo_count: assert (count[engine] <= 4'd8);
        fifo_pointers: assert (write_pointer[engine] == 3'(read_pointer[engine] + 3'(count[engine])));
        arrived_limit: assert (arrived_in[engine] <= count[engine]);

        // Staging register and its input slice, which leave reset a cycle after the top
        if (settled == 4'd1) begin
          stage_reset: assert (!stage_full[engine] && !held[engine] && !unload[engine] && stage_beats[engine] == '0
                               && slice_beats[engine] == '0);
        end
        if (settled >= 4'd2) begin
          slice_ready_spare: assert (slice_ready[engine] == (!slice_spare[engine] && !held[engine]));
          slice_spare_full: assert (!slice_spare[engine] || slice_beats[engine] == 2'd2);
          stage_count: assert (stage_beats[engine] <= 3'd4);
        end
        if (settled != '0) begin
          unload_full: assert (!unload[engine] || (stage_full[engine] && held[engine]));
          seen_empty: assert (!loc_ready_seen[engine] || (!held[engine] && !stage_full[engine]
                                                         && slice_beats[engine] == '0 && stage_beats[engine] == '0));
        end
        sending: assert (loc_valid[engine] == (state == 3'd4 && loc_engine == 2'(engine)));
        if (settled != '0 && state >= 3'd1 && state <= 3'd3 && loc_engine == 2'(engine)) begin
          chosen_empty: assert (!held[engine] && !stage_full[engine] && slice_beats[engine] == '0
                                && stage_beats[engine] == '0);
        end
        if (settled != '0 && state == 3'd4 && loc_engine == 2'(engine)) begin
          send_open: assert (!held[engine] && !stage_full[engine] && !slice_spare[engine]);
          send_beats: assert (stage_beats[engine] + 3'(slice_beats[engine]) == loc_count);
        end
        if (settled != '0 && !(state == 3'd4 && loc_engine == 2'(engine))) begin
          whole_locator: assert ((!held[engine] && !stage_full[engine] && slice_beats[engine] == '0
                                  && stage_beats[engine] == '0)
                                 || (held[engine] && stage_full[engine] && slice_beats[engine] == '0
                                     && stage_beats[engine] == '0)
                                 || (held[engine] && !stage_full[engine]
                                     && 4'(stage_beats[engine]) + 4'(slice_beats[engine]) == 4'd5));
        end
        quiet_empty: assert (settled == '0 || quiet[engine] < 4'd3
                             || (slice_beats[engine] == '0 && stage_beats[engine] == '0));
        if (settled != '0 && !(state == 3'd4 && loc_engine == 2'(engine)) && quiet[engine] < 4'd3) begin
          quiet_drain: assert (4'(slice_beats[engine]) + quiet[engine] <= 4'd2 || slice_beats[engine] == '0);
        end
        quiet_ready: assert (settled < 4'd3 || quiet[engine] < 4'd5 || loc_ready_seen[engine] || held[engine]
                             || unloaded[engine]);
        quiet_choice: assert ((loc_engine == 2'(engine) && (state == 3'd0 || state == 3'd4)) || quiet[engine] == 4'd15
                              || quiet[engine] > since_choice);

        // Round robin fairness toward a waiting engine
        skip_limit: assert (skips[engine] <= 3'd3);
        if (count[engine] != '0 && !(loc_engine == 2'(engine) && serving)) begin
          skip_turn: assert (4'(skips[engine]) + 4'(2'(2'(engine) - loc_engine - 2'd1))
                             + 4'(serving && head_older_left[engine][loc_engine] == '0) <= 4'd3);
        end
        if (count[engine] != '0) begin
          head_listed: assert (sequence_valid[head_number[engine]] == head_written[engine]);
        end
        if (skips[engine] != '0) begin
          skip_arrived: assert (count[engine] != '0 && head_arrived[engine] && sequence_valid[head_number[engine]]);
        end
        if (state == 3'd0 && head_arrived[engine]) begin
          idle_arrived: assert (count[engine] != '0 && sequence_valid[head_number[engine]]);
        end
      end
    end

    // Each queued sector
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot_check
      localparam int NEXT = (slot + 1) % SLOTS;

      logic [7:0] later_queued;

      assign later_queued = 8'(count[engine] - 4'd1 - 4'(position[engine][slot]))
                            + (engine == 0 ? 8'd0 : 8'(count[0] - older_left[engine][slot][0]))
                            + (engine == 1 ? 8'd0 : 8'(count[1] - older_left[engine][slot][1]))
                            + (engine == 2 ? 8'd0 : 8'(count[2] - older_left[engine][slot][2]))
                            + (engine == 3 ? 8'd0 : 8'(count[3] - older_left[engine][slot][3]));

      always_comb begin
        if (checking && occupied[engine][slot]) begin
          age_sum: assert (8'(slot_age[engine][slot]) == 8'd1 + 8'(younger_pops[engine][slot]) + later_queued);
          age_range: assert (slot_age[engine][slot] != '0 && slot_age[engine][slot] <= 7'd56);
          pop_limit: assert (5'(younger_pops[engine][slot])
                             <= 5'd3 * 5'(3'd7 - position[engine][slot]) + 5'(skips[engine]));
          listed_slot: assert (sequence_valid[slot_number[engine][slot]]
                               == ($signed({2'b0, slot_age[engine][slot]}) + $signed({gap[7], gap}) >= 9'sd1));
          arrived_order: assert (arrived[engine][slot] == (4'(position[engine][slot]) < arrived_in[engine]));
          if (serving && !(loc_engine == 2'(engine) && read_pointer[engine] == 3'(slot))) begin
            serve_other: assert (read_sequence != slot_number[engine][slot]);
          end
          if (4'(position[engine][slot]) + 4'd1 < count[engine]) begin
            fifo_order: assert (slot_age[engine][slot] > slot_age[engine][NEXT]);
          end
        end
      end

      // Keep every queued sector's age distinct
      for (genvar other = 0; other < ENGINES; other++) begin : g_distinct
        for (genvar other_slot = 0; other_slot < SLOTS; other_slot++) begin : g_slot
          if (other * SLOTS + other_slot > engine * SLOTS + slot) begin : g_pair
            always_comb begin
              if (checking && occupied[engine][slot] && occupied[other][other_slot]) begin
                age_distinct: assert (slot_age[engine][slot] != slot_age[other][other_slot]);
              end
            end
          end
        end
      end

      // Compare with the sectors queued for each other engine
      for (genvar other = 0; other < ENGINES; other++) begin : g_other
        if (other != engine) begin : g_check
          logic [3:0]               older;
          logic [SEQUENCE_BITS-1:0] last_older_age;
          logic [SEQUENCE_BITS-1:0] first_younger_age;

          assign older = older_left[engine][slot][other];
          assign last_older_age = slot_age[other][3'(read_pointer[other] + 3'(older) - 3'd1)];
          assign first_younger_age = slot_age[other][3'(read_pointer[other] + 3'(older))];

          always_comb begin
            if (checking && occupied[engine][slot]) begin
              older_count: assert (older <= count[other]);
              if (older != '0) begin
                older_head: assert (head_age[other] > slot_age[engine][slot]);
                older_last: assert (last_older_age > slot_age[engine][slot]);
              end
              if (older < count[other]) begin
                younger_first: assert (first_younger_age < slot_age[engine][slot]);
              end
            end
          end
        end
      end
    end
  end

endmodule
