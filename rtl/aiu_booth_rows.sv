// Radix-4 Booth partial products

module aiu_booth_rows #(
  parameter int MULTIPLICAND_WIDTH = 24,
  parameter bit MULTIPLICAND_SIGNED = 1'b0,
  parameter int MULTIPLIER_WIDTH = 24,
  parameter bit MULTIPLIER_SIGNED = 1'b0,
  parameter bit NEGATE = 1'b0,
  parameter int WIDTH = 48,
  localparam int RECODED_WIDTH = MULTIPLIER_SIGNED ? MULTIPLIER_WIDTH : MULTIPLIER_WIDTH + 1,
  localparam int DIGITS = (RECODED_WIDTH + 1) / 2,
  localparam int ROWS = DIGITS + 1
) (
  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic [MULTIPLIER_WIDTH-1:0]   multiplier,
  output logic [ROWS-1:0][WIDTH-1:0]    rows
);

  localparam int OPERAND_WIDTH = MULTIPLICAND_SIGNED ? MULTIPLICAND_WIDTH : MULTIPLICAND_WIDTH + 1;
  localparam int PRODUCT_WIDTH = OPERAND_WIDTH + 1;
  localparam int SPAN = WIDTH + PRODUCT_WIDTH + 2 * DIGITS;

  // fold the sign extensions
  function automatic logic [WIDTH-1:0] extension_constant();
    logic [SPAN-1:0] total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (SPAN'(1) << (PRODUCT_WIDTH - 1 + 2 * digit));
    end
    return total[WIDTH-1:0];
  endfunction

  logic [2*DIGITS:0]          recoded;
  logic [PRODUCT_WIDTH-1:0]   single;
  logic [PRODUCT_WIDTH-1:0]   double;
  logic [DIGITS-1:0]          negative;

  // sign-extend both operands
  assign recoded = {{(2 * DIGITS + 1 - MULTIPLIER_WIDTH - 1){MULTIPLIER_SIGNED & multiplier[MULTIPLIER_WIDTH-1]}},
                    multiplier, 1'b0};
  assign single = {{(PRODUCT_WIDTH - MULTIPLICAND_WIDTH){MULTIPLICAND_SIGNED & multiplicand[MULTIPLICAND_WIDTH-1]}},
                   multiplicand};
  assign double = {single[PRODUCT_WIDTH-2:0], 1'b0};

  // select one multiple per digit
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0]               bits;
    logic                     one;
    logic                     two;
    logic [PRODUCT_WIDTH-1:0] magnitude;
    logic [PRODUCT_WIDTH-1:0] term;
    logic [WIDTH-1:0]         placed;

    assign bits = recoded[2*digit+2:2*digit];
    assign one = bits[0] ^ bits[1];
    assign two = (bits == 3'b100) | (bits == 3'b011);
    assign negative[digit] = NEGATE ? (~bits[2] & (bits[1] | bits[0])) : (bits[2] & ~(bits[1] & bits[0]));
    assign magnitude = one ? single : (two ? double : '0);
    assign term = (magnitude ^ {PRODUCT_WIDTH{negative[digit]}}) ^ (PRODUCT_WIDTH'(1) << (PRODUCT_WIDTH - 1));
    assign placed = WIDTH'({term, {(2 * digit){1'b0}}});

    // place the previous negation bit
    if (digit == 0) begin : g_first
      assign rows[digit] = placed;
    end else begin : g_next
      assign rows[digit] = placed | (WIDTH'(negative[digit-1]) << (2 * digit - 2));
    end
  end

  // add the last negation bit
  localparam logic [WIDTH-1:0] CONSTANT = extension_constant();
  localparam logic [WIDTH-1:0] CONSTANT_PLUS = CONSTANT + (WIDTH'(1) << (2 * DIGITS - 2));

  assign rows[DIGITS] = negative[DIGITS-1] ? CONSTANT_PLUS : CONSTANT;

endmodule
