// Two-entry register slice

module pcse_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ready_rst_n,
  input  logic             hold,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             spare_next;
  logic             take;

  assign take = in_valid && in_ready;

  // Output stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (!out_valid || out_ready) begin
      out_valid <= spare_valid || take;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_valid || out_ready) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
  end

  // Spare entry holds the beat accepted while the output stalled
  always_comb begin
    if (!out_valid || out_ready) begin
      spare_next = 1'b0;
    end else begin
      spare_next = spare_valid || take;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= spare_next;
    end
  end

  // Load the spare entry whenever it is empty, so that in_valid drives no data enable
  always_ff @(posedge clk) begin
    if (!spare_valid) begin
      spare_data <= in_data;
    end
  end

  // Ready from a register. ready_rst_n is the reset one edge ahead of rst_n, so that ready is low from the
  // cycle in which rst_n reaches the logic behind the slice and no beat is taken at the edge that clears it.
  // hold keeps ready low from the next cycle on.
  always_ff @(posedge clk) begin
    if (!rst_n || !ready_rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= !spare_next && !hold;
    end
  end

endmodule
