// Correction merge

module pcse_merge
  import pcse_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic                             visit_valid,
  input  logic [2:0]                       visit_buffer,
  input  logic                             visit_last,
  input  logic [SYMBOL_BITS-1:0]           visit_index,
  input  logic [POSITIONS-1:0]             root,

  input  logic                             load,
  input  logic [2:0]                       load_buffer,
  input  logic [TAG_BITS-1:0]              load_tag,
  input  logic [DEGREE_BITS-1:0]           load_degree,
  input  logic [THRESHOLD_BITS-1:0]        load_threshold,

  output logic [3:0]                       request,
  output logic [3:0]                       write,
  output logic [3:0][7:0]                  address,
  output logic [3:0][63:0]                 write_data,
  input  logic [3:0]                       grant,
  input  logic [3:0][63:0]                 read_data,

  output logic                             done,
  output logic [2:0]                       done_buffer,

  input  logic [2:0]                       result_buffer,
  output logic [TAG_BITS-1:0]              result_tag,
  output logic [COUNT_BITS-1:0]            result_errors,
  output logic                             result_uncorrectable,
  output logic                             result_over_threshold,

  input  logic                             drain_start,
  input  logic [2:0]                       drain_buffer
);

  localparam int LAST_START = (VISITS - 1) * POSITIONS;
  localparam int POPCOUNT_BITS = $clog2(POSITIONS + 1);

  // Sector state of each buffer
  logic [7:0][TAG_BITS-1:0]       sector_tag;
  logic [7:0][DEGREE_BITS-1:0]    sector_degree;
  logic [7:0][THRESHOLD_BITS-1:0] sector_threshold;
  logic [7:0][COUNT_BITS-1:0]     sector_count;

  // Roots and word address at edge 0
  logic                           found_valid;
  logic [2:0]                     found_buffer;
  logic                           found_last;
  logic [6:0]                     found_word;
  logic [5:0]                     found_offset;
  logic [POSITIONS-1:0]           found_keep;
  logic [POSITIONS-1:0]           found_first;
  logic [POSITIONS-1:0]           found_second;

  logic                           correctable;
  logic [POSITIONS-1:0]           in_code;
  logic [POSITIONS-1:0]           in_data;
  logic [POSITIONS-1:0]           in_first;
  logic [POSITIONS-1:0]           hits;
  logic [POSITIONS-1:0]           flips;
  logic [POPCOUNT_BITS-1:0]       hit_count;

  // Read-modify-write stages
  logic                           rmw1_valid;
  logic [2:0]                     rmw1_buffer;
  logic                           rmw1_last;
  logic [6:0]                     rmw1_word;
  logic [5:0]                     rmw1_offset;
  logic [POSITIONS-1:0]           rmw1_flips;

  logic                           rmw2_valid;
  logic [2:0]                     rmw2_buffer;
  logic                           rmw2_last;
  logic [6:0]                     rmw2_word;
  logic [5:0]                     rmw2_offset;
  logic [POSITIONS-1:0]           rmw2_flips;
  logic [63:0]                    rmw2_data;
  logic [63:0]                    rmw2_mask;

  logic                           rmw3_valid;
  logic [2:0]                     rmw3_buffer;
  logic                           rmw3_last;
  logic [6:0]                     rmw3_word;
  logic [5:0]                     rmw3_offset;
  logic [POSITIONS-1:0]           rmw3_flips;
  logic [63:0]                    rmw3_data;
  logic [63:0]                    rmw3_mask;

  // SRAM accesses by stage
  logic [3:0]                     first_read;
  logic [3:0]                     first_read_done;
  logic [3:0]                     first_write;
  logic [3:0]                     second_read;
  logic [3:0]                     second_read_done;
  logic [3:0]                     second_write;

  // Register the roots with the word address of the visit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found_valid <= 1'b0;
    end else begin
      found_valid <= visit_valid;
    end
  end

  // Positions that count, and data positions to flip in each word
  assign correctable = sector_degree[visit_buffer] <= DEGREE_BITS'(T_MAX);

  always_comb begin
    for (int position = 0; position < POSITIONS; position++) begin
      in_code[position] = !visit_last || LAST_START + position < CODE_POSITIONS;
      in_data[position] = $signed(visit_index) >= $signed(SYMBOL_BITS'(-position));
      in_first[position] = {1'b0, visit_index[5:0]} + 7'(position) < 7'd64;
    end
  end

  always_ff @(posedge clk) begin
    found_buffer <= visit_buffer;
    found_last <= visit_last;
    found_word <= visit_index[12:6];
    found_offset <= visit_index[5:0];
    found_keep <= in_code;
    found_first <= correctable ? in_code & in_data & in_first : '0;
    found_second <= correctable ? in_code & in_data & ~in_first : '0;
  end

  // Mask the roots
  assign hits = found_valid ? root & found_keep : '0;
  assign flips = found_valid ? root & (found_first | found_second) : '0;

  always_comb begin
    hit_count = '0;
    for (int position = 0; position < POSITIONS; position++) begin
      hit_count = hit_count + POPCOUNT_BITS'(hits[position]);
    end
  end

  // Load a sector and count its roots
  always_ff @(posedge clk) begin
    if (load) begin
      sector_tag[load_buffer] <= load_tag;
      sector_degree[load_buffer] <= load_degree;
      sector_threshold[load_buffer] <= load_threshold;
      sector_count[load_buffer] <= '0;
    end
    if (found_valid) begin
      sector_count[found_buffer] <= sector_count[found_buffer] + COUNT_BITS'(hit_count);
    end
  end

  // Results of one buffer for the drain
  assign result_tag = sector_tag[result_buffer];
  assign result_errors = sector_count[result_buffer];
  assign result_uncorrectable = sector_degree[result_buffer] > DEGREE_BITS'(T_MAX)
                                || sector_count[result_buffer] != sector_degree[result_buffer];

  // Flag an uncorrectable sector at any count, because the flag marks every sector to relocate
  assign result_over_threshold = result_uncorrectable
                                 || sector_count[result_buffer] >= sector_threshold[result_buffer];

  // Pipeline valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rmw1_valid <= 1'b0;
      rmw2_valid <= 1'b0;
      rmw3_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      rmw1_valid <= found_valid;
      rmw2_valid <= rmw1_valid;
      rmw3_valid <= rmw2_valid;
      done <= rmw3_valid && rmw3_last;
    end
  end

  always_ff @(posedge clk) begin
    rmw1_buffer <= found_buffer;
    rmw1_last <= found_last;
    rmw1_word <= found_word;
    rmw1_offset <= found_offset;
    rmw1_flips <= flips;
    rmw2_buffer <= rmw1_buffer;
    rmw2_last <= rmw1_last;
    rmw2_word <= rmw1_word;
    rmw2_offset <= rmw1_offset;
    rmw2_flips <= rmw1_flips;
    rmw3_buffer <= rmw2_buffer;
    rmw3_last <= rmw2_last;
    rmw3_word <= rmw2_word;
    rmw3_offset <= rmw2_offset;
    rmw3_flips <= rmw2_flips;
    done_buffer <= rmw3_buffer;
  end

  // Edge 1 reads the first word, edge 2 the second
  always_comb begin
    for (int sram = 0; sram < 4; sram++) begin
      first_read[sram] = found_valid && found_buffer[1:0] == 2'(sram) && |(root & found_first);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_read_done <= '0;
      first_write <= '0;
      second_read <= '0;
      second_read_done <= '0;
      second_write <= '0;
    end else begin
      first_read_done <= first_read;
      first_write <= first_read_done;
      for (int sram = 0; sram < 4; sram++) begin
        second_read[sram] <= found_valid && found_buffer[1:0] == 2'(sram) && |(root & found_second);
      end
      second_read_done <= second_read;
      second_write <= second_read_done;
    end
  end

  // Register the read data at edges 2 and 3
  always_ff @(posedge clk) begin
    if (|first_read_done) begin
      rmw2_data <= read_data[rmw1_buffer[1:0]];
    end
    if (|second_read_done) begin
      rmw3_data <= read_data[rmw2_buffer[1:0]];
    end
  end

  // Place the flips of each word at the visit offset
  assign rmw2_mask = 64'(128'(rmw2_flips) << rmw2_offset);
  assign rmw3_mask = 64'((128'(rmw3_flips) << rmw3_offset) >> 64);

  // Edge 3 writes the first word, edge 4 the second
  always_comb begin
    for (int sram = 0; sram < 4; sram++) begin
      request[sram] = first_read[sram] || second_read[sram] || first_write[sram] || second_write[sram];
      write[sram] = first_write[sram] || second_write[sram];
      address[sram] = '0;
      write_data[sram] = '0;
      if (first_read[sram]) begin
        address[sram] = {found_buffer[2], found_word};
      end
      if (second_read[sram]) begin
        address[sram] = {rmw1_buffer[2], rmw1_word + 7'd1};
      end
      if (first_write[sram]) begin
        address[sram] = {rmw2_buffer[2], rmw2_word};
        write_data[sram] = rmw2_data ^ rmw2_mask;
      end
      if (second_write[sram]) begin
        address[sram] = {rmw3_buffer[2], rmw3_word + 7'd1};
        write_data[sram] = rmw3_data ^ rmw3_mask;
      end
    end
  end

`ifndef SYNTHESIS
  // Check only after a whole reset. A start from random values can leave up to three low samples in the
  // reset registers ahead of the real reset, which holds the engine for at least 15 cycles, so nine
  // lows in a row count as a reset. Simulation only, so that synthesis reads the same logic.
  logic [3:0] reset_cycles = '0;
  logic reset_seen = 1'b0;
  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      if (reset_cycles == 4'd8) begin
        reset_seen <= 1'b1;
      end else begin
        reset_cycles <= reset_cycles + 4'd1;
      end
    end else begin
      reset_cycles <= '0;
    end
  end

  // Ordering rules that make a read of a word under correction exact
  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      // Corrections own the port
      for (int sram = 0; sram < 4; sram++) begin
        assert (!request[sram] || grant[sram]);
      end

      // Visit a context every four cycles
      assert (!(found_valid && rmw1_valid) || found_buffer[1:0] != rmw1_buffer[1:0]);
      assert (!(found_valid && rmw2_valid) || found_buffer[1:0] != rmw2_buffer[1:0]);
      assert (!(found_valid && rmw3_valid) || found_buffer[1:0] != rmw3_buffer[1:0]);
      assert (!(rmw1_valid && rmw2_valid) || rmw1_buffer[1:0] != rmw2_buffer[1:0]);
      assert (!(rmw1_valid && rmw3_valid) || rmw1_buffer[1:0] != rmw3_buffer[1:0]);
      assert (!(rmw2_valid && rmw3_valid) || rmw2_buffer[1:0] != rmw3_buffer[1:0]);
      assert (!(rmw3_valid && !rmw3_last) || (visit_valid && visit_buffer == rmw3_buffer));

      // Drain only after the last write
      if (drain_start) begin
        assert (!(visit_valid && visit_buffer == drain_buffer));
        assert (!(found_valid && found_buffer == drain_buffer));
        assert (!(rmw1_valid && rmw1_buffer == drain_buffer));
        assert (!(rmw2_valid && rmw2_buffer == drain_buffer));
        assert (!(rmw3_valid && rmw3_buffer == drain_buffer));
      end
    end
  end
`endif

endmodule
