// Sector buffer

module pcse_sbuf
  import pcse_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        port_rst_n,
  input  logic                        scan_en,

  input  logic                        din_valid,
  output logic                        din_ready,
  input  logic [BEAT_BITS-1:0]        din_data,
  input  logic                        din_last,
  output logic                        din_free,

  output logic                        dout_valid,
  input  logic                        dout_ready,
  output logic [BEAT_BITS-1:0]        dout_data,
  output logic                        dout_last,
  output logic [TAG_BITS-1:0]         dout_tag,
  output logic [COUNT_BITS-1:0]       dout_errors,
  output logic                        dout_uncorrectable,
  output logic                        dout_over_threshold,

  output logic [7:0]                  buffer_full,
  input  logic                        start,
  input  logic [2:0]                  start_buffer,

  input  logic [3:0]                  merge_request,
  input  logic [3:0]                  merge_write,
  input  logic [3:0][7:0]             merge_address,
  input  logic [3:0][63:0]            merge_write_data,
  output logic [3:0]                  merge_grant,
  output logic [3:0][63:0]            read_data,

  input  logic                        done,
  input  logic [2:0]                  done_buffer,

  output logic [2:0]                  drain_buffer,
  output logic                        drain_start,
  input  logic [TAG_BITS-1:0]         result_tag,
  input  logic [COUNT_BITS-1:0]       result_errors,
  input  logic                        result_uncorrectable,
  input  logic                        result_over_threshold
);

  typedef enum logic [2:0] {
    FREE,
    FILLING,
    FULL,
    BUSY,
    DONE
  } buffer_state_t;

  buffer_state_t [7:0] state;

  // Data in port
  logic                 take;
  logic [5:0]           port_beat;
  logic [2:0]           port_buffer;

  // Input entries
  logic [1:0][BEAT_BITS-1:0] entry_data;
  logic                 write_pointer;
  logic                 read_pointer;
  logic [1:0]           entry_count;
  logic [1:0]           entry_count_next;

  // Fill sequencer
  logic                 fill_valid;
  logic                 fill_pop;
  logic [BEAT_BITS-1:0] fill_data;
  logic [63:0]          fill_word;
  logic [2:0]           fill_buffer;
  logic [5:0]           fill_beat;
  logic                 fill_upper;
  logic                 fill_grant;
  logic                 fill_end;

  // Drain sequencer
  logic                 draining;
  logic [5:0]           drain_beat;
  logic                 drain_upper;
  logic                 drain_request;
  logic                 drain_grant;
  logic                 drain_end;
  logic [1:0]           in_flight;
  logic                 return_valid;
  logic                 return_upper;
  logic                 return_last;
  logic [1:0]           return_sram;
  logic [63:0]          low_word;
  logic                 push;
  logic                 push_ready;
  logic                 pop;

  // SRAM ports
  logic [3:0]           sram_enable;
  logic [3:0]           sram_write;
  logic [3:0][7:0]      sram_address;
  logic [3:0][63:0]     sram_write_data;
  logic [3:0]           sram_clk;

  // Two input entries, so a fill grant moves only the read pointer
  assign take = din_valid && din_ready;
  assign fill_valid = entry_count != '0;
  assign fill_data = entry_data[read_pointer];

  always_ff @(posedge clk) begin
    if (take) begin
      entry_data[write_pointer] <= din_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      entry_count <= '0;
    end else begin
      write_pointer <= write_pointer ^ take;
      read_pointer <= read_pointer ^ fill_pop;
      entry_count <= entry_count_next;
    end
  end

  // The port flags also clear on port_rst_n, the engine's reset one edge ahead of rst_n, so that they are
  // low from the cycle in which the reset reaches this logic
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      din_ready <= 1'b0;
    end else begin
      din_ready <= entry_count_next != 2'd2;
    end
  end

  assign entry_count_next = entry_count + 2'(take) - 2'(fill_pop);

  // Count sectors at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_beat <= '0;
      port_buffer <= '0;
    end else begin
      if (take) begin
        port_beat <= port_beat + 1'b1;
        if (port_beat == 6'd63) begin
          port_buffer <= port_buffer + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      din_free <= 1'b0;
    end else begin
      din_free <= port_beat == '0 && !take && state[port_buffer] == FREE;
    end
  end

  // Write each beat as two words, lower word first
  assign fill_word = fill_upper ? fill_data[127:64] : fill_data[63:0];
  assign fill_end = fill_grant && fill_upper && fill_beat == 6'd63;
  assign fill_pop = fill_grant && fill_upper;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_buffer <= '0;
      fill_beat <= '0;
      fill_upper <= 1'b0;
    end else if (fill_grant) begin
      fill_upper <= !fill_upper;
      if (fill_upper) begin
        fill_beat <= fill_beat + 1'b1;
      end
      if (fill_end) begin
        fill_buffer <= fill_buffer + 1'b1;
      end
    end
  end

  // Read each beat as two words once the sector is corrected
  assign drain_start = !draining && state[drain_buffer] == DONE && in_flight == '0;
  assign drain_request = draining && (drain_upper || in_flight != 2'd2);
  assign drain_end = drain_grant && drain_upper && drain_beat == 6'd63;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
      drain_buffer <= '0;
      drain_beat <= '0;
      drain_upper <= 1'b0;
    end else if (drain_start) begin
      draining <= 1'b1;
      drain_beat <= '0;
      drain_upper <= 1'b0;
    end else if (drain_grant) begin
      drain_upper <= !drain_upper;
      if (drain_upper) begin
        drain_beat <= drain_beat + 1'b1;
      end
      if (drain_end) begin
        draining <= 1'b0;
        drain_buffer <= drain_buffer + 1'b1;
      end
    end
  end

  // Hold the results for the whole sector
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dout_tag <= '0;
      dout_errors <= '0;
      dout_uncorrectable <= 1'b0;
      dout_over_threshold <= 1'b0;
    end else if (drain_start) begin
      dout_tag <= result_tag;
      dout_errors <= result_errors;
      dout_uncorrectable <= result_uncorrectable;
      dout_over_threshold <= result_over_threshold;
    end
  end

  // Count beats between the first read and the output
  assign pop = dout_valid && dout_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 2'(drain_grant && !drain_upper) - 2'(pop);
    end
  end

  // Join the two words of a beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= drain_grant;
    end
  end

  always_ff @(posedge clk) begin
    return_upper <= drain_upper;
    return_last <= drain_beat == 6'd63;
    return_sram <= drain_buffer[1:0];
  end

  always_ff @(posedge clk) begin
    if (return_valid && !return_upper) begin
      low_word <= read_data[return_sram];
    end
  end

  assign push = return_valid && return_upper;

  // Output slice
  pcse_skid #(
    .WIDTH(BEAT_BITS + 1)
  ) u_dout_slice (
    .clk      (clk),
    .rst_n    (rst_n),
    .ready_rst_n (rst_n),
    .hold     (1'b0),
    .in_valid (push),
    .in_ready (push_ready),
    .in_data  ({return_last, read_data[return_sram], low_word}),
    .out_valid(dout_valid),
    .out_ready(dout_ready),
    .out_data ({dout_last, dout_data})
  );

  // Buffer states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= {8{FREE}};
    end else begin
      for (int buffer = 0; buffer < 8; buffer++) begin
        case (state[buffer])
          FREE: begin
            if (take && port_beat == '0 && port_buffer == 3'(buffer)) begin
              state[buffer] <= FILLING;
            end
          end
          FILLING: begin
            if (fill_end && fill_buffer == 3'(buffer)) begin
              state[buffer] <= FULL;
            end
          end
          FULL: begin
            if (start && start_buffer == 3'(buffer)) begin
              state[buffer] <= BUSY;
            end
          end
          BUSY: begin
            if (done && done_buffer == 3'(buffer)) begin
              state[buffer] <= DONE;
            end
          end
          default: begin
            if (drain_end && drain_buffer == 3'(buffer)) begin
              state[buffer] <= FREE;
            end
          end
        endcase
      end
    end
  end

  always_comb begin
    for (int buffer = 0; buffer < 8; buffer++) begin
      buffer_full[buffer] = state[buffer] == FULL;
    end
  end

  // Port arbiter with the merge first, then the drain, then the fill
  assign merge_grant = merge_request;
  assign drain_grant = drain_request && !merge_request[drain_buffer[1:0]];
  assign fill_grant = fill_valid && !merge_request[fill_buffer[1:0]]
                      && !(drain_request && drain_buffer[1:0] == fill_buffer[1:0]);

  // Select write data from registered merge state because only the merge and the fill write
  always_comb begin
    for (int sram = 0; sram < 4; sram++) begin
      sram_write_data[sram] = merge_write[sram] ? merge_write_data[sram] : fill_word;
      sram_enable[sram] = 1'b0;
      sram_write[sram] = 1'b0;
      sram_address[sram] = '0;
      if (merge_request[sram]) begin
        sram_enable[sram] = 1'b1;
        sram_write[sram] = merge_write[sram];
        sram_address[sram] = merge_address[sram];
      end else if (drain_request && drain_buffer[1:0] == 2'(sram)) begin
        sram_enable[sram] = 1'b1;
        sram_address[sram] = {drain_buffer[2], ~drain_beat, drain_upper};
      end else if (fill_valid && fill_buffer[1:0] == 2'(sram)) begin
        sram_enable[sram] = 1'b1;
        sram_write[sram] = 1'b1;
        sram_address[sram] = {fill_buffer[2], ~fill_beat, fill_upper};
      end
    end
  end

  // SRAMs, each clocked only when accessed
  for (genvar sram = 0; sram < 4; sram++) begin : g_sram
    pcse_icg u_gate (
      .clk        (clk),
      .enable     (sram_enable[sram]),
      .test_enable(scan_en),
      .gated_clk  (sram_clk[sram])
    );

    pcse_sram_256x64 u_sram (
      .clk       (sram_clk[sram]),
      .enable    (sram_enable[sram]),
      .write     (sram_write[sram]),
      .address   (sram_address[sram]),
      .write_data(sram_write_data[sram]),
      .read_data (read_data[sram])
    );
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

  // Stream checks
  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!push || push_ready);
      assert (!(take && port_beat == '0) || state[port_buffer] == FREE);
      assert (!take || din_last == (port_beat == 6'd63));
    end
  end
`endif

endmodule
