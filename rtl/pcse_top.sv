// Pachino-CSE top

module pcse_top
  import pcse_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   scan_clk0,
  input  logic                   scan_clk1,
  input  logic                   scan_clk2,
  input  logic                   scan_clk3,
  input  logic                   test_mode,
  input  logic                   scan_en,
  // The top's own chain inputs wait for stitching
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [NS-1:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [NS-1:0]          scan_out,

  input  logic                   loc_valid,
  output logic                   loc_ready,
  input  logic [BEAT_BITS-1:0]   loc_data,
  input  logic                   loc_last,
  output logic                   loc_error,

  input  logic                   din_valid,
  output logic                   din_ready,
  input  logic [BEAT_BITS-1:0]   din_data,
  input  logic                   din_last,
  output logic                   din_error,

  output logic                   dout_valid,
  input  logic                   dout_ready,
  output logic [BEAT_BITS-1:0]   dout_data,
  output logic                   dout_last,
  output logic [TAG_BITS-1:0]    dout_tag,
  output logic [COUNT_BITS-1:0]  dout_errors,
  output logic                   dout_uncorrectable,
  output logic                   dout_over_threshold
);

  localparam int ENTRY_BITS = $clog2(QUEUE_ENTRIES);

  logic                                 top_clk;
  logic [ENGINES-1:0]                   engine_clk;
  logic                                 sync_rst_n;
  logic                                 top_rst_n;
  logic [ENGINES-1:0]                   engine_rst_n;

  logic                                 write_valid;
  logic                                 write_ready;
  logic [SEQUENCE_BITS-1:0]             write_sequence;
  logic [LOCATOR_BEATS*BEAT_BITS-1:0]   write_locator;
  logic [ENGINES-1:0]                   enable_mask;
  logic                                 beat_valid;
  logic                                 beat_ready;
  logic [BEAT_BITS-1:0]                 beat_data;
  logic                                 beat_final;
  logic [2**SEQUENCE_BITS-1:0]          sequence_valid;
  logic [SEQUENCE_BITS-1:0]             lookup_sequence;
  logic [ENTRY_BITS-1:0]                lookup_entry;
  logic                                 read_valid;
  logic                                 read_grant;
  logic [ENTRY_BITS-1:0]                read_entry;
  logic [SEQUENCE_BITS-1:0]             read_sequence;
  logic [LOCATOR_BEATS*BEAT_BITS-1:0]   read_locator;

  logic [ENGINES-1:0]                   engine_din_valid;
  logic [ENGINES-1:0]                   engine_din_ready;
  logic [BEAT_BITS-1:0]                 engine_din_data;
  logic                                 engine_din_last;
  logic [ENGINES-1:0]                   engine_din_free;
  logic [ENGINES-1:0]                   engine_loc_valid;
  logic [ENGINES-1:0]                   engine_loc_ready;
  logic [BEAT_BITS-1:0]                 engine_loc_data;
  logic                                 engine_loc_last;
  logic [ENGINES-1:0]                   engine_dout_valid;
  logic [ENGINES-1:0]                   engine_dout_ready;
  logic [ENGINES-1:0][BEAT_BITS-1:0]    engine_dout_data;
  logic [ENGINES-1:0]                   engine_dout_last;
  logic [ENGINES-1:0][TAG_BITS-1:0]     engine_dout_tag;
  logic [ENGINES-1:0][COUNT_BITS-1:0]   engine_dout_errors;
  logic [ENGINES-1:0]                   engine_dout_uncorrectable;
  logic [ENGINES-1:0]                   engine_dout_over_threshold;

  // Clock selection
  pcse_clkmux u_clkmux_top (
    .clk            (clk),
    .scan_clk_group (scan_clk0),
    .scan_clk0      (scan_clk0),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .clk_out        (top_clk)
  );

  pcse_clkmux u_clkmux_engine0 (
    .clk            (clk),
    .scan_clk_group (scan_clk0),
    .scan_clk0      (scan_clk0),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .clk_out        (engine_clk[0])
  );

  pcse_clkmux u_clkmux_engine1 (
    .clk            (clk),
    .scan_clk_group (scan_clk1),
    .scan_clk0      (scan_clk0),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .clk_out        (engine_clk[1])
  );

  pcse_clkmux u_clkmux_engine2 (
    .clk            (clk),
    .scan_clk_group (scan_clk2),
    .scan_clk0      (scan_clk0),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .clk_out        (engine_clk[2])
  );

  pcse_clkmux u_clkmux_engine3 (
    .clk            (clk),
    .scan_clk_group (scan_clk3),
    .scan_clk0      (scan_clk0),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .clk_out        (engine_clk[3])
  );

  // Reset synchronizer and distribution
  pcse_reset_sync u_reset_sync (
    .clk        (top_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (sync_rst_n)
  );

  // Keep a reset register for the top and for each engine, so that synthesis
  // does not merge them and each can be placed beside its own logic
  (* keep *)
  always_ff @(posedge top_clk) begin
    top_rst_n <= sync_rst_n;
  end

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine_reset
    (* keep *)
    always_ff @(posedge top_clk) begin
      engine_rst_n[engine] <= sync_rst_n;
    end
  end

  // Intake
  pcse_intake u_intake (
    .clk            (top_clk),
    .rst_n          (top_rst_n),
    .ready_rst_n    (sync_rst_n),
    .scan_en        (scan_en),
    .loc_valid      (loc_valid),
    .loc_ready      (loc_ready),
    .loc_data       (loc_data),
    .loc_last       (loc_last),
    .loc_error      (loc_error),
    .din_valid      (din_valid),
    .din_ready      (din_ready),
    .din_data       (din_data),
    .din_last       (din_last),
    .din_error      (din_error),
    .write_valid    (write_valid),
    .write_ready    (write_ready),
    .write_sequence (write_sequence),
    .write_locator  (write_locator),
    .sequence_valid (sequence_valid),
    .entry_freed    (read_grant),
    .enable_mask    (enable_mask),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_data      (beat_data),
    .beat_final     (beat_final)
  );

  // Locator queue
  pcse_locq u_locq (
    .clk             (top_clk),
    .rst_n           (top_rst_n),
    .scan_en         (scan_en),
    .write_valid     (write_valid),
    .write_ready     (write_ready),
    .write_sequence  (write_sequence),
    .write_locator   (write_locator),
    .sequence_valid  (sequence_valid),
    .lookup_sequence (lookup_sequence),
    .lookup_entry    (lookup_entry),
    .read_valid      (read_valid),
    .read_grant      (read_grant),
    .read_entry      (read_entry),
    .read_sequence   (read_sequence),
    .read_locator    (read_locator)
  );

  // Dispatcher
  pcse_dispatch u_dispatch (
    .clk              (top_clk),
    .rst_n            (top_rst_n),
    .scan_en          (scan_en),
    .enable_mask      (enable_mask),
    .beat_valid       (beat_valid),
    .beat_ready       (beat_ready),
    .beat_data        (beat_data),
    .beat_final       (beat_final),
    .sequence_valid   (sequence_valid),
    .lookup_sequence  (lookup_sequence),
    .lookup_entry     (lookup_entry),
    .read_valid       (read_valid),
    .read_grant       (read_grant),
    .read_entry       (read_entry),
    .read_sequence    (read_sequence),
    .read_locator     (read_locator),
    .engine_din_valid (engine_din_valid),
    .engine_din_ready (engine_din_ready),
    .engine_din_data  (engine_din_data),
    .engine_din_last  (engine_din_last),
    .engine_din_free  (engine_din_free),
    .engine_loc_valid (engine_loc_valid),
    .engine_loc_ready (engine_loc_ready),
    .engine_loc_data  (engine_loc_data),
    .engine_loc_last  (engine_loc_last)
  );

  // Egress arbiter
  pcse_egress u_egress (
    .clk                        (top_clk),
    .rst_n                      (top_rst_n),
    .scan_en                    (scan_en),
    .engine_dout_valid          (engine_dout_valid),
    .engine_dout_ready          (engine_dout_ready),
    .engine_dout_data           (engine_dout_data),
    .engine_dout_last           (engine_dout_last),
    .engine_dout_tag            (engine_dout_tag),
    .engine_dout_errors         (engine_dout_errors),
    .engine_dout_uncorrectable  (engine_dout_uncorrectable),
    .engine_dout_over_threshold (engine_dout_over_threshold),
    .dout_valid                 (dout_valid),
    .dout_ready                 (dout_ready),
    .dout_data                  (dout_data),
    .dout_last                  (dout_last),
    .dout_tag                   (dout_tag),
    .dout_errors                (dout_errors),
    .dout_uncorrectable         (dout_uncorrectable),
    .dout_over_threshold        (dout_over_threshold)
  );

  // Engines
  pcse_engine u_engine0 (
    .clk                 (engine_clk[0]),
    .rst_n               (engine_rst_n[0]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[0*NP +: NP]),
    .scan_out            (scan_out[0*NP +: NP]),
    .loc_valid           (engine_loc_valid[0]),
    .loc_ready           (engine_loc_ready[0]),
    .loc_data            (engine_loc_data),
    .loc_last            (engine_loc_last),
    .din_valid           (engine_din_valid[0]),
    .din_ready           (engine_din_ready[0]),
    .din_data            (engine_din_data),
    .din_last            (engine_din_last),
    .din_free            (engine_din_free[0]),
    .dout_valid          (engine_dout_valid[0]),
    .dout_ready          (engine_dout_ready[0]),
    .dout_data           (engine_dout_data[0]),
    .dout_last           (engine_dout_last[0]),
    .dout_tag            (engine_dout_tag[0]),
    .dout_errors         (engine_dout_errors[0]),
    .dout_uncorrectable  (engine_dout_uncorrectable[0]),
    .dout_over_threshold (engine_dout_over_threshold[0])
  );

  pcse_engine u_engine1 (
    .clk                 (engine_clk[1]),
    .rst_n               (engine_rst_n[1]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[1*NP +: NP]),
    .scan_out            (scan_out[1*NP +: NP]),
    .loc_valid           (engine_loc_valid[1]),
    .loc_ready           (engine_loc_ready[1]),
    .loc_data            (engine_loc_data),
    .loc_last            (engine_loc_last),
    .din_valid           (engine_din_valid[1]),
    .din_ready           (engine_din_ready[1]),
    .din_data            (engine_din_data),
    .din_last            (engine_din_last),
    .din_free            (engine_din_free[1]),
    .dout_valid          (engine_dout_valid[1]),
    .dout_ready          (engine_dout_ready[1]),
    .dout_data           (engine_dout_data[1]),
    .dout_last           (engine_dout_last[1]),
    .dout_tag            (engine_dout_tag[1]),
    .dout_errors         (engine_dout_errors[1]),
    .dout_uncorrectable  (engine_dout_uncorrectable[1]),
    .dout_over_threshold (engine_dout_over_threshold[1])
  );

  pcse_engine u_engine2 (
    .clk                 (engine_clk[2]),
    .rst_n               (engine_rst_n[2]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[2*NP +: NP]),
    .scan_out            (scan_out[2*NP +: NP]),
    .loc_valid           (engine_loc_valid[2]),
    .loc_ready           (engine_loc_ready[2]),
    .loc_data            (engine_loc_data),
    .loc_last            (engine_loc_last),
    .din_valid           (engine_din_valid[2]),
    .din_ready           (engine_din_ready[2]),
    .din_data            (engine_din_data),
    .din_last            (engine_din_last),
    .din_free            (engine_din_free[2]),
    .dout_valid          (engine_dout_valid[2]),
    .dout_ready          (engine_dout_ready[2]),
    .dout_data           (engine_dout_data[2]),
    .dout_last           (engine_dout_last[2]),
    .dout_tag            (engine_dout_tag[2]),
    .dout_errors         (engine_dout_errors[2]),
    .dout_uncorrectable  (engine_dout_uncorrectable[2]),
    .dout_over_threshold (engine_dout_over_threshold[2])
  );

  pcse_engine u_engine3 (
    .clk                 (engine_clk[3]),
    .rst_n               (engine_rst_n[3]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[3*NP +: NP]),
    .scan_out            (scan_out[3*NP +: NP]),
    .loc_valid           (engine_loc_valid[3]),
    .loc_ready           (engine_loc_ready[3]),
    .loc_data            (engine_loc_data),
    .loc_last            (engine_loc_last),
    .din_valid           (engine_din_valid[3]),
    .din_ready           (engine_din_ready[3]),
    .din_data            (engine_din_data),
    .din_last            (engine_din_last),
    .din_free            (engine_din_free[3]),
    .dout_valid          (engine_dout_valid[3]),
    .dout_ready          (engine_dout_ready[3]),
    .dout_data           (engine_dout_data[3]),
    .dout_last           (engine_dout_last[3]),
    .dout_tag            (engine_dout_tag[3]),
    .dout_errors         (engine_dout_errors[3]),
    .dout_uncorrectable  (engine_dout_uncorrectable[3]),
    .dout_over_threshold (engine_dout_over_threshold[3])
  );

  // Top chains are tied low until stitching
  assign scan_out[NS-1 -: NT] = '0;

endmodule
