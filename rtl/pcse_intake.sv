// Locator and data intake

module pcse_intake
  import pcse_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 ready_rst_n,
  input  logic                                 scan_en,

  input  logic                                 loc_valid,
  output logic                                 loc_ready,
  input  logic [BEAT_BITS-1:0]                 loc_data,
  input  logic                                 loc_last,
  output logic                                 loc_error,

  input  logic                                 din_valid,
  output logic                                 din_ready,
  input  logic [BEAT_BITS-1:0]                 din_data,
  input  logic                                 din_last,
  output logic                                 din_error,

  output logic                                 write_valid,
  input  logic                                 write_ready,
  output logic [SEQUENCE_BITS-1:0]             write_sequence,
  output logic [LOCATOR_BEATS*BEAT_BITS-1:0]   write_locator,

  input  logic [2**SEQUENCE_BITS-1:0]          sequence_valid,
  input  logic                                 entry_freed,

  output logic [ENGINES-1:0]                   enable_mask,

  output logic                                 beat_valid,
  input  logic                                 beat_ready,
  output logic [BEAT_BITS-1:0]                 beat_data,
  output logic                                 beat_final
);

  localparam int COEFFICIENT_HEAD_BITS = 80;
  localparam int COEFFICIENT_TAIL_BITS = 96;
  localparam int SPARE_BITS = 16;
  localparam int TAIL_RESERVED_BITS = 32;

  logic                       head_valid;
  logic                       head_ready;
  logic [BEAT_BITS-1:0]       head_data;
  logic                       head_last;
  logic [3:0]                 head_type;
  logic                       take;
  logic                       in_locator;
  logic                       dropping;
  logic [2:0]                 beat_index;
  logic                       packet_start;
  logic                       locator_start;
  logic                       config_start;
  logic                       unknown_start;
  logic                       locator_beat;
  logic                       locator_end;
  logic                       locator_malformed;
  logic                       config_good;
  logic [SEQUENCE_BITS-1:0]   next_sequence;
  logic [$clog2(QUEUE_ENTRIES):0] committed;
  logic                       recent_start;
  logic                       queue_full;
  logic                       sequence_taken;
  logic                       queue_closed;
  logic                       malformed;
  logic [THRESHOLD_BITS-1:0]  threshold;
  logic [TAG_BITS-1:0]        tag;
  logic [DEGREE_BITS-1:0]     degree;
  logic [COEFFICIENT_HEAD_BITS-1:0] coefficient_head;
  logic [BEAT_BITS-1:0]       coefficient_beat1;
  logic [BEAT_BITS-1:0]       coefficient_beat2;
  logic [BEAT_BITS-1:0]       coefficient_beat3;
  logic [COEFFICIENT_TAIL_BITS-1:0] coefficient_tail;
  logic [LOCATOR_BEATS-1:0]   store;
  logic [LOCATOR_BEATS-1:0]   store_clk;
  logic [DEGREE_BITS-1:0]     write_degree;
  logic                       data_last;
  logic                       data_take;
  logic [5:0]                 data_count;

  // Locator input slice
  pcse_skid #(
    .WIDTH (BEAT_BITS + 1)
  ) u_loc_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .ready_rst_n (ready_rst_n),
    .hold      (1'b0),
    .in_valid  (loc_valid),
    .in_ready  (loc_ready),
    .in_data   ({loc_last, loc_data}),
    .out_valid (head_valid),
    .out_ready (head_ready),
    .out_data  ({head_last, head_data})
  );

  // Hold a finished locator until the queue takes it. Hold a new one while every
  // entry is taken, while its sequence number still names a pending locator, and
  // in the cycle after a start, because both flags are registered a cycle late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_start <= 1'b0;
      queue_full <= 1'b0;
      sequence_taken <= 1'b0;
    end else begin
      recent_start <= locator_start;
      queue_full <= committed == ($clog2(QUEUE_ENTRIES)+1)'(QUEUE_ENTRIES);
      sequence_taken <= sequence_valid[next_sequence];
    end
  end

  assign queue_closed = recent_start || queue_full || sequence_taken;
  assign head_ready = (!write_valid || write_ready) && !(!in_locator && !dropping && head_type == TYPE_LOCATOR && queue_closed);
  assign take = head_valid && head_ready;

  // Packet decode
  assign head_type = head_data[BEAT_BITS-1 -: 4];
  assign packet_start = take && !in_locator && !dropping;
  assign locator_start = packet_start && head_type == TYPE_LOCATOR;
  assign config_start = packet_start && head_type == TYPE_CONFIG;
  assign unknown_start = packet_start && head_type != TYPE_LOCATOR && head_type != TYPE_CONFIG;
  assign locator_beat = take && in_locator;
  assign config_good = head_last && head_data[123:120] != '0;

  // A locator ends at loc_last or at its fifth beat, whichever comes first
  always_comb begin
    locator_end = 1'b0;
    locator_malformed = 1'b0;
    if (locator_start) begin
      locator_end = head_last;
      locator_malformed = head_last;
    end else if (locator_beat) begin
      locator_end = head_last || beat_index == 3'(LOCATOR_BEATS - 1);
      locator_malformed = head_last != (beat_index == 3'(LOCATOR_BEATS - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_locator <= 1'b0;
    end else if (locator_start || locator_end) begin
      in_locator <= !locator_end;
    end
  end

  always_ff @(posedge clk) begin
    if (locator_start) begin
      beat_index <= 3'd1;
    end else if (locator_beat) begin
      beat_index <= beat_index + 3'd1;
    end
  end

  // Drop an unknown packet up to its loc_last
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropping <= 1'b0;
    end else if (unknown_start) begin
      dropping <= !head_last;
    end else if (take && dropping && head_last) begin
      dropping <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loc_error <= 1'b0;
    end else if (locator_malformed || unknown_start || (config_start && !config_good)) begin
      loc_error <= 1'b1;
    end
  end

  // Configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_mask <= ENABLE_RESET;
      threshold <= THRESHOLD_RESET;
    end else if (config_start && config_good) begin
      enable_mask <= head_data[123:120];
      threshold <= head_data[119:114];
    end
  end

  // Gate each beat register of the locator
  assign store[0] = locator_start;
  for (genvar beat = 1; beat < LOCATOR_BEATS; beat++) begin : g_store
    assign store[beat] = locator_beat && beat_index == 3'(beat);
  end

  for (genvar beat = 0; beat < LOCATOR_BEATS; beat++) begin : g_store_clk
    pcse_icg u_icg (
      .clk         (clk),
      .enable      (store[beat]),
      .test_enable (scan_en),
      .gated_clk   (store_clk[beat])
    );
  end

  // Locator assembly
  always_ff @(posedge store_clk[0]) begin
    tag <= head_data[123:108];
    degree <= head_data[107:102];
    coefficient_head <= head_data[COEFFICIENT_HEAD_BITS-1:0];
  end

  always_ff @(posedge store_clk[1]) begin
    coefficient_beat1 <= head_data;
  end

  always_ff @(posedge store_clk[2]) begin
    coefficient_beat2 <= head_data;
  end

  always_ff @(posedge store_clk[3]) begin
    coefficient_beat3 <= head_data;
  end

  always_ff @(posedge store_clk[LOCATOR_BEATS-1]) begin
    coefficient_tail <= head_data[BEAT_BITS-1 -: COEFFICIENT_TAIL_BITS];
  end

  // Queue write request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= locator_end || (write_valid && !write_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (locator_end) begin
      malformed <= locator_malformed;
    end
  end

  // Number the locators and count the entries they hold
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_sequence <= '0;
    end else if (locator_start) begin
      next_sequence <= next_sequence + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (locator_start) begin
      write_sequence <= next_sequence;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed <= '0;
    end else if (locator_start != entry_freed) begin
      committed <= locator_start ? committed + 1'b1 : committed - 1'b1;
    end
  end

  // Replace a malformed locator by degree 63 with no coefficients
  assign write_degree = malformed ? '1 : degree;

  assign write_locator = {
    TYPE_LOCATOR,
    tag,
    write_degree,
    threshold,
    SPARE_BITS'(0),
    malformed ? '0 : coefficient_head,
    malformed ? '0 : coefficient_beat1,
    malformed ? '0 : coefficient_beat2,
    malformed ? '0 : coefficient_beat3,
    malformed ? '0 : coefficient_tail,
    TAIL_RESERVED_BITS'(0)
  };

  // Data input slice
  pcse_skid #(
    .WIDTH (BEAT_BITS + 1)
  ) u_din_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .ready_rst_n (ready_rst_n),
    .hold      (1'b0),
    .in_valid  (din_valid),
    .in_ready  (din_ready),
    .in_data   ({din_last, din_data}),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  ({data_last, beat_data})
  );

  // Count sector beats
  assign data_take = beat_valid && beat_ready;
  assign beat_final = data_count == 6'(SECTOR_BEATS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_count <= '0;
    end else if (data_take) begin
      data_count <= data_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      din_error <= 1'b0;
    end else if (data_take && data_last != beat_final) begin
      din_error <= 1'b1;
    end
  end

endmodule
