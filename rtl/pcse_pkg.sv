// Pachino-CSE parameters

package pcse_pkg;

  // Code
  localparam int SYMBOL_BITS = 14;
  localparam int T_MAX = 40;
  localparam int CODE_POSITIONS = 8752;
  localparam int PARITY_POSITIONS = 560;
  localparam int DATA_BITS = 8192;
  localparam logic [SYMBOL_BITS-1:0] FIELD_POLY = 14'h0443;

  // Positions tested per visit
  localparam int POSITIONS = 8;
  localparam int VISITS = (CODE_POSITIONS + POSITIONS - 1) / POSITIONS;
  localparam int VISIT_BITS = $clog2(VISITS);

  // Streams
  localparam int BEAT_BITS = 128;
  localparam int LOCATOR_BEATS = 5;
  localparam int SECTOR_BEATS = 64;
  localparam int TAG_BITS = 16;
  localparam int DEGREE_BITS = 6;
  localparam int COUNT_BITS = 6;
  localparam int THRESHOLD_BITS = 6;
  localparam int SEQUENCE_BITS = 7;

  // Packet types in bits 127:124 of the first beat
  localparam logic [3:0] TYPE_LOCATOR = 4'h1;
  localparam logic [3:0] TYPE_CONFIG = 4'h2;

  // Configuration reset values
  localparam logic [3:0] ENABLE_RESET = 4'b1111;
  localparam logic [THRESHOLD_BITS-1:0] THRESHOLD_RESET = 6'd32;

  // Engines and buffers
  localparam int ENGINES = 4;
  localparam int CONTEXTS = 4;
  localparam int QUEUE_ENTRIES = 64;
  localparam int SEQUENCE_FIFO_DEPTH = 8;

  // Scan chains of an engine and of the top
  localparam int NP = 11;
  localparam int NT = 8;
  localparam int NS = ENGINES * NP + NT;

  // Field arithmetic for constant matrices
  function automatic logic [SYMBOL_BITS-1:0] gf_multiply(input logic [SYMBOL_BITS-1:0] left,
                                                         input logic [SYMBOL_BITS-1:0] right);
    logic [SYMBOL_BITS-1:0] product;
    logic [SYMBOL_BITS-1:0] shifted;
    product = '0;
    shifted = left;
    for (int bit_index = 0; bit_index < SYMBOL_BITS; bit_index++) begin
      if (right[bit_index]) begin
        product = product ^ shifted;
      end
      shifted = {shifted[SYMBOL_BITS-2:0], 1'b0} ^ (shifted[SYMBOL_BITS-1] ? FIELD_POLY : '0);
    end
    return product;
  endfunction

  // Return alpha to any integer power, negative included
  function automatic logic [SYMBOL_BITS-1:0] gf_alpha_power(input int exponent);
    int order;
    int reduced;
    logic [SYMBOL_BITS-1:0] result;
    logic [SYMBOL_BITS-1:0] square;
    order = (1 << SYMBOL_BITS) - 1;
    reduced = exponent % order;
    if (reduced < 0) begin
      reduced = reduced + order;
    end
    result = 1;
    square = 2;
    for (int bit_index = 0; bit_index < SYMBOL_BITS; bit_index++) begin
      if (reduced[bit_index]) begin
        result = gf_multiply(result, square);
      end
      square = gf_multiply(square, square);
    end
    return result;
  endfunction

  // Bits r*14 to r*14+13 select the input bits that feed bit r of x * factor
  function automatic logic [SYMBOL_BITS*SYMBOL_BITS-1:0] gf_constant_matrix(input logic [SYMBOL_BITS-1:0] factor);
    logic [SYMBOL_BITS*SYMBOL_BITS-1:0] matrix;
    logic [SYMBOL_BITS-1:0] column;
    matrix = '0;
    for (int input_bit = 0; input_bit < SYMBOL_BITS; input_bit++) begin
      column = gf_multiply(factor, SYMBOL_BITS'(1) << input_bit);
      for (int row = 0; row < SYMBOL_BITS; row++) begin
        matrix[row * SYMBOL_BITS + input_bit] = column[row];
      end
    end
    return matrix;
  endfunction

endpackage
