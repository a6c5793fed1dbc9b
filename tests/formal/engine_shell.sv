// Abstract engine for the guard checks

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

  logic reset_n;
  logic stage_full;
  logic start;
  (* anyseq *) logic start_choice;
  (* anyseq *) logic ready_choice;
  (* anyseq *) logic free_choice;

  // Register the reset at the edge as the engine does
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Start a context at any time that the engine can, which is only with the stage full and never in two
  // cycles running. A start without a staged locator would release the port's hold early.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start <= 1'b0;
    end else begin
      start <= !start && stage_full && start_choice;
    end
  end

  // Keep the real staging register and its input slice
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
    .coefficient(),
    .tag        (),
    .degree     (),
    .threshold  ()
  );

  // Leave the data port free, registered and cleared on either reset as in the engine
  always_ff @(posedge clk) begin
    if (!reset_n || !rst_n) begin
      din_ready <= 1'b0;
      din_free <= 1'b0;
    end else begin
      din_ready <= ready_choice;
      din_free <= free_choice;
    end
  end

  // Send nothing to the egress
  assign scan_out = '0;
  assign dout_valid = 1'b0;
  assign dout_data = '0;
  assign dout_last = 1'b0;
  assign dout_tag = '0;
  assign dout_errors = '0;
  assign dout_uncorrectable = 1'b0;
  assign dout_over_threshold = 1'b0;

endmodule
