// Locator staging register

module pcse_stage
  import pcse_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                port_rst_n,

  input  logic                                loc_valid,
  output logic                                loc_ready,
  input  logic [BEAT_BITS-1:0]                loc_data,
  input  logic                                loc_last,

  output logic                                full,
  input  logic                                unload,
  output logic [T_MAX:1][SYMBOL_BITS-1:0]     coefficient,
  output logic [TAG_BITS-1:0]                 tag,
  output logic [DEGREE_BITS-1:0]              degree,
  output logic [THRESHOLD_BITS-1:0]           threshold
);

  logic                 beat_valid;
  logic                 beat_ready;
  logic [BEAT_BITS-1:0] beat_data;
  logic                 beat_last;
  logic [2:0]           beat_count;
  logic                 accept;
  logic [T_MAX*SYMBOL_BITS-1:0] lambda_bits;
  logic                 held;
  logic                 held_next;

  // A whole locator is held from the edge at which the port takes its last beat until the context that it
  // starts unloads it. The port then takes no beat, so that a delivery starts only into an empty staging
  // register and never stalls part way, and loc_ready tells the dispatcher whether this engine can take a
  // whole locator now.
  assign held_next = held ? !unload : loc_valid && loc_ready && loc_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
      held <= held_next;
    end
  end

  // Input slice
  pcse_skid #(
    .WIDTH(BEAT_BITS + 1)
  ) u_input_slice (
    .clk      (clk),
    .rst_n    (rst_n),
    .ready_rst_n (port_rst_n),
    .hold     (held_next),
    .in_valid (loc_valid),
    .in_ready (loc_ready),
    .in_data  ({loc_last, loc_data}),
    .out_valid(beat_valid),
    .out_ready(beat_ready),
    .out_data ({beat_last, beat_data})
  );

  assign beat_ready = !full;
  assign accept = beat_valid && beat_ready;

  // Count beats of the packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      full <= 1'b0;
    end else if (accept) begin
      beat_count <= beat_count == 3'(LOCATOR_BEATS - 1) ? '0 : beat_count + 1'b1;
      full <= beat_count == 3'(LOCATOR_BEATS - 1);
    end else if (unload) begin
      full <= 1'b0;
    end
  end

  // Place each beat in the locator fields
  always_ff @(posedge clk) begin
    if (accept) begin
      case (beat_count)
        3'd0: begin
          tag <= beat_data[123:108];
          degree <= beat_data[107:102];
          threshold <= beat_data[101:96];
          lambda_bits[559:480] <= beat_data[79:0];
        end
        3'd1: lambda_bits[479:352] <= beat_data;
        3'd2: lambda_bits[351:224] <= beat_data;
        3'd3: lambda_bits[223:96] <= beat_data;
        default: lambda_bits[95:0] <= beat_data[127:32];
      endcase
    end
  end

  // Lambda 1 sits in the most significant bits
  for (genvar k = 1; k <= T_MAX; k++) begin : g_coefficient
    assign coefficient[k] = lambda_bits[T_MAX * SYMBOL_BITS - 1 - SYMBOL_BITS * (k - 1) -: SYMBOL_BITS];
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

  // The top always closes a locator on its fifth beat
  always @(posedge clk) begin
    if (rst_n && reset_seen && accept) begin
      assert (beat_last == (beat_count == 3'(LOCATOR_BEATS - 1)));
    end
  end
`endif

endmodule
