// Chien search engine

module pcse_engine
  import pcse_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        scan_en,
  input  logic [NP-1:0]               scan_in,
  output logic [NP-1:0]               scan_out,

  input  logic                        loc_valid,
  output logic                        loc_ready,
  input  logic [BEAT_BITS-1:0]        loc_data,
  input  logic                        loc_last,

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
  output logic                        dout_over_threshold
);

  localparam logic [SYMBOL_BITS-1:0] FIRST_INDEX = SYMBOL_BITS'(-PARITY_POSITIONS);
  localparam logic [SYMBOL_BITS-1:0] LAST_INDEX = SYMBOL_BITS'((VISITS - 1) * POSITIONS - PARITY_POSITIONS);

  logic                                          reset_n;

  // Context ring control
  logic [1:0]                                    phase;
  logic [3:0]                                    active;
  logic [3:0]                                    context_slot;
  logic [3:0][SYMBOL_BITS-1:0]                   context_index;
  logic [2:0]                                    start_buffer;
  logic [1:0]                                    next_phase;
  logic                                          next_last;
  logic                                          next_start;
  logic                                          head_active;
  logic                                          head_last;
  logic                                          start;

  // Visit beside the first array stage
  logic                                          visit_valid;
  logic [2:0]                                    visit_buffer;
  logic                                          visit_last;
  logic [SYMBOL_BITS-1:0]                        visit_index;

  // Evaluator array
  logic                                          array_enable;
  logic                                          array_clk;
  logic [T_MAX:1][POSITIONS-1:0][SYMBOL_BITS-1:0] slice_product;
  logic [POSITIONS-1:0][T_MAX:1][SYMBOL_BITS-1:0] column_term;
  logic [POSITIONS-1:0]                          root;

  // Staged locator
  logic                                          stage_full;
  logic [T_MAX:1][SYMBOL_BITS-1:0]               stage_coefficient;
  logic [TAG_BITS-1:0]                           stage_tag;
  logic [DEGREE_BITS-1:0]                        stage_degree;
  logic [THRESHOLD_BITS-1:0]                     stage_threshold;

  // Merge and buffer
  logic [7:0]                                    buffer_full;
  logic [3:0]                                    merge_request;
  logic [3:0]                                    merge_write;
  logic [3:0][7:0]                               merge_address;
  logic [3:0][63:0]                              merge_write_data;
  logic [3:0]                                    merge_grant;
  logic [3:0][63:0]                              read_data;
  logic                                          done;
  logic [2:0]                                    done_buffer;
  logic [2:0]                                    drain_buffer;
  logic                                          drain_start;
  logic [TAG_BITS-1:0]                           result_tag;
  logic [COUNT_BITS-1:0]                         result_errors;
  logic                                          result_uncorrectable;
  logic                                          result_over_threshold;

  // Register the reset at the partition edge
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Tie off until the chains are stitched
  assign scan_out = '0;

  // Decide the start a cycle ahead so that the ring load select comes from a register
  assign next_phase = phase + 1'b1;
  assign next_last = context_index[next_phase] == LAST_INDEX;
  assign next_start = !start && stage_full && buffer_full[start_buffer] && start_buffer[1:0] == next_phase && (!active[next_phase] || next_last);
  assign head_active = active[phase];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= '0;
      active <= '0;
      start <= 1'b0;
      start_buffer <= '0;
    end else begin
      phase <= next_phase;
      start <= next_start;
      if (start) begin
        active[phase] <= 1'b1;
        start_buffer <= start_buffer + 1'b1;
      end else if (head_active && head_last) begin
        active[phase] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    head_last <= next_last;
  end

  // Step the visit of the head context
  always_ff @(posedge clk) begin
    if (start) begin
      context_index[phase] <= FIRST_INDEX;
      context_slot[phase] <= start_buffer[2];
    end else if (head_active) begin
      context_index[phase] <= context_index[phase] + SYMBOL_BITS'(POSITIONS);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      visit_valid <= 1'b0;
    end else begin
      visit_valid <= head_active;
    end
  end

  always_ff @(posedge clk) begin
    visit_buffer <= {context_slot[phase], phase};
    visit_last <= head_last;
    visit_index <= context_index[phase];
  end

  // Clock the array only while a visit is in it
  assign array_enable = start || |active || visit_valid;

  pcse_icg u_array_gate (
    .clk        (clk),
    .enable     (array_enable),
    .test_enable(scan_en),
    .gated_clk  (array_clk)
  );

  // Coefficient slices
  for (genvar k = 1; k <= T_MAX; k++) begin : g_slice
    pcse_coeff_slice #(
      .K(k)
    ) u_slice (
      .clk       (array_clk),
      .load      (start),
      .load_value(stage_coefficient[k]),
      .product   (slice_product[k])
    );
  end

  // Evaluator columns
  for (genvar position = 0; position < POSITIONS; position++) begin : g_column
    for (genvar k = 1; k <= T_MAX; k++) begin : g_term
      assign column_term[position][k] = slice_product[k][position];
    end

    pcse_eval_column u_column (
      .clk (array_clk),
      .term(column_term[position]),
      .root(root[position])
    );
  end

  // Locator staging
  pcse_stage u_stage (
    .clk        (clk),
    .rst_n      (reset_n),
    .port_rst_n (rst_n),
    .loc_valid  (loc_valid),
    .loc_ready  (loc_ready),
    .loc_data   (loc_data),
    .loc_last   (loc_last),
    .full       (stage_full),
    .unload     (start),
    .coefficient(stage_coefficient),
    .tag        (stage_tag),
    .degree     (stage_degree),
    .threshold  (stage_threshold)
  );

  // Correction merge
  pcse_merge u_merge (
    .clk                  (clk),
    .rst_n                (reset_n),
    .visit_valid          (visit_valid),
    .visit_buffer         (visit_buffer),
    .visit_last           (visit_last),
    .visit_index          (visit_index),
    .root                 (root),
    .load                 (start),
    .load_buffer          (start_buffer),
    .load_tag             (stage_tag),
    .load_degree          (stage_degree),
    .load_threshold       (stage_threshold),
    .request              (merge_request),
    .write                (merge_write),
    .address              (merge_address),
    .write_data           (merge_write_data),
    .grant                (merge_grant),
    .read_data            (read_data),
    .done                 (done),
    .done_buffer          (done_buffer),
    .result_buffer        (drain_buffer),
    .result_tag           (result_tag),
    .result_errors        (result_errors),
    .result_uncorrectable (result_uncorrectable),
    .result_over_threshold(result_over_threshold),
    .drain_start          (drain_start),
    .drain_buffer         (drain_buffer)
  );

  // Sector buffer
  pcse_sbuf u_sbuf (
    .clk                  (clk),
    .rst_n                (reset_n),
    .port_rst_n           (rst_n),
    .scan_en              (scan_en),
    .din_valid            (din_valid),
    .din_ready            (din_ready),
    .din_data             (din_data),
    .din_last             (din_last),
    .din_free             (din_free),
    .dout_valid           (dout_valid),
    .dout_ready           (dout_ready),
    .dout_data            (dout_data),
    .dout_last            (dout_last),
    .dout_tag             (dout_tag),
    .dout_errors          (dout_errors),
    .dout_uncorrectable   (dout_uncorrectable),
    .dout_over_threshold  (dout_over_threshold),
    .buffer_full          (buffer_full),
    .start                (start),
    .start_buffer         (start_buffer),
    .merge_request        (merge_request),
    .merge_write          (merge_write),
    .merge_address        (merge_address),
    .merge_write_data     (merge_write_data),
    .merge_grant          (merge_grant),
    .read_data            (read_data),
    .done                 (done),
    .done_buffer          (done_buffer),
    .drain_buffer         (drain_buffer),
    .drain_start          (drain_start),
    .result_tag           (result_tag),
    .result_errors        (result_errors),
    .result_uncorrectable (result_uncorrectable),
    .result_over_threshold(result_over_threshold)
  );

endmodule
