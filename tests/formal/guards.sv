// Sequence aliasing guard checks

module pcse_formal
  import pcse_pkg::*;
(
  input logic                 clk,
  input logic                 rst_n,
  input logic                 loc_valid,
  input logic [BEAT_BITS-1:0] loc_data,
  input logic                 loc_last,
  input logic                 din_valid,
  input logic [BEAT_BITS-1:0] din_data,
  input logic                 din_last,
  input logic                 dout_ready
);

  logic [4:0] reset_cycles = '0;
  logic       checking;
  logic       loc_hold;
  logic [8:0] loc_held;
  logic       din_hold;

  logic       loc_ready;
  logic       din_ready;

  // Functional mode only
  pcse_top u_top (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_clk0           (1'b0),
    .scan_clk1           (1'b0),
    .scan_clk2           (1'b0),
    .scan_clk3           (1'b0),
    .test_mode           (1'b0),
    .scan_en             (1'b0),
    .scan_in             ('0),
    .scan_out            (),
    .loc_valid           (loc_valid),
    .loc_ready           (loc_ready),
    .loc_data            (loc_data),
    .loc_last            (loc_last),
    .loc_error           (),
    .din_valid           (din_valid),
    .din_ready           (din_ready),
    .din_data            (din_data),
    .din_last            (din_last),
    .din_error           (),
    .dout_valid          (),
    .dout_ready          (dout_ready),
    .dout_data           (),
    .dout_last           (),
    .dout_tag            (),
    .dout_errors         (),
    .dout_uncorrectable  (),
    .dout_over_threshold ()
  );

  // Count the reset and the cycles after it
  always_ff @(posedge clk) begin
    if (reset_cycles != 5'd31) begin
      reset_cycles <= reset_cycles + 1'b1;
    end
  end

  assign checking = reset_cycles >= 5'd19;

  // Remember a stalled beat on each input stream
  always_ff @(posedge clk) begin
    loc_hold <= loc_valid && !loc_ready;
    loc_held <= {loc_last, loc_data[BEAT_BITS-1 -: 8]};
    din_hold <= din_valid && !din_ready;
  end

  // Legal streams
  always @(posedge clk) begin
    // One reset of 16 cycles from power-up, then none
    assume (rst_n == (reset_cycles >= 5'd16));

    // A sender holds valid and its beat until the beat is taken. Only the type, mask and last fields
    // are held, because no other bit of a beat reaches the control logic.
    if (checking && loc_hold) begin
      assume (loc_valid);
      assume ({loc_last, loc_data[BEAT_BITS-1 -: 8]} == loc_held);
    end
    if (checking && din_hold) begin
      assume (din_valid);
    end
  end

  // Invariants for the induction
`ifdef INVARIANTS
  guard_invariants u_invariants (
    .clk (clk)
  );
`endif

  // Follow the reset through its registers
  always_comb begin
    if (reset_cycles >= 5'd1) begin
      assert (u_top.u_reset_sync.stage1 == (reset_cycles >= 5'd17));
    end
    if (reset_cycles >= 5'd2) begin
      assert (u_top.u_reset_sync.stage2 == (reset_cycles >= 5'd18));
    end
    if (reset_cycles >= 5'd3) begin
      assert (u_top.top_rst_n == (reset_cycles >= 5'd19));
      assert (u_top.engine_rst_n == {4{reset_cycles >= 5'd19}});
    end
    if (reset_cycles >= 5'd4) begin
      assert ({u_top.u_engine3.reset_n, u_top.u_engine2.reset_n, u_top.u_engine1.reset_n, u_top.u_engine0.reset_n}
              == {4{reset_cycles >= 5'd20}});
    end
  end

  // Neither guard ever holds a stream
  always_comb begin
    if (checking) begin
      intake_guard: assert (!u_top.u_intake.sequence_taken);
      dispatch_guard: assert (!u_top.u_dispatch.sequence_busy);
    end
  end

  // Show that legal streams reach delivery and dispatch
  always @(posedge clk) begin
    if (checking) begin
      locator_read: cover (u_top.read_grant && u_top.u_dispatch.fifo_count[u_top.u_dispatch.loc_engine] == 4'd1);
      sector_queued: cover (u_top.u_dispatch.sector_start && u_top.u_dispatch.fifo_count[1] == 4'd1);
    end
  end

endmodule
