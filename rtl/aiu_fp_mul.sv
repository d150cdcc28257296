// FP32 multiplier

module aiu_fp_mul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] product
);

  // classify operands
  logic       a_zero;
  logic       b_zero;
  logic       a_infinite;
  logic       b_infinite;
  logic       a_nan;
  logic       b_nan;
  logic       nan;
  logic       infinite;
  logic       zero;
  logic [9:0] exponent_sum;

  assign a_zero = a[30:23] == 8'h00;
  assign b_zero = b[30:23] == 8'h00;
  assign a_infinite = (a[30:23] == 8'hFF) & (a[22:0] == 23'd0);
  assign b_infinite = (b[30:23] == 8'hFF) & (b[22:0] == 23'd0);
  assign a_nan = (a[30:23] == 8'hFF) & (a[22:0] != 23'd0);
  assign b_nan = (b[30:23] == 8'hFF) & (b[22:0] != 23'd0);
  assign nan = a_nan | b_nan | (a_infinite & b_zero) | (a_zero & b_infinite);
  assign infinite = a_infinite | b_infinite;
  assign zero = a_zero | b_zero;
  assign exponent_sum = {2'b00, a[30:23]} + {2'b00, b[30:23]} - 10'd127;

  // form partial products and reduce to two rows
  logic [13:0][47:0] partial_rows;
  logic [1:0][47:0]  partial_sums;

  aiu_booth_rows #(
    .MULTIPLICAND_WIDTH (24),
    .MULTIPLIER_WIDTH   (24),
    .WIDTH              (48)
  ) u_rows (
    .multiplicand ({1'b1, a[22:0]}),
    .multiplier   ({1'b1, b[22:0]}),
    .rows         (partial_rows)
  );

  aiu_carry_save_tree #(
    .ROWS  (14),
    .WIDTH (48)
  ) u_tree (
    .rows    (partial_rows),
    .reduced (partial_sums)
  );

  // register stage 1
  logic [1:0][47:0] sums_1;
  logic [9:0]       exponent_1;
  logic             sign_1;
  logic             nan_1;
  logic             infinite_1;
  logic             zero_1;

  always_ff @(posedge clk) begin
    sums_1 <= partial_sums;
    exponent_1 <= exponent_sum;
    sign_1 <= a[31] ^ b[31];
    nan_1 <= nan;
    infinite_1 <= infinite;
    zero_1 <= zero;
  end

  // resolve the product
  logic [47:0] full_product;

  assign full_product = sums_1[0] + sums_1[1];

  // register stage 2
  logic [47:0] product_2;
  logic [9:0]  exponent_2;
  logic        sign_2;
  logic        nan_2;
  logic        infinite_2;
  logic        zero_2;

  always_ff @(posedge clk) begin
    product_2 <= full_product;
    exponent_2 <= exponent_1;
    sign_2 <= sign_1;
    nan_2 <= nan_1;
    infinite_2 <= infinite_1;
    zero_2 <= zero_1;
  end

  // normalize and round to nearest even
  logic        high;
  logic [22:0] fraction;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [23:0] rounded;

  assign high = product_2[47];
  assign fraction = high ? product_2[46:24] : product_2[45:23];
  assign guard = high ? product_2[23] : product_2[22];
  assign sticky = high ? (product_2[22:0] != 23'd0) : (product_2[21:0] != 22'd0);
  assign round_up = guard & (sticky | fraction[0]);

  aiu_increment #(
    .WIDTH (23)
  ) u_round (
    .value    (fraction),
    .carry_in (round_up),
    .sum      (rounded)
  );

  logic [9:0] normalized_exponent;

  aiu_increment #(
    .WIDTH     (10),
    .CARRY_OUT (1'b0)
  ) u_normalize (
    .value    (exponent_2),
    .carry_in (high),
    .sum      (normalized_exponent)
  );

  // register stage 3
  logic [9:0]  exponent_3;
  logic        carry_3;
  logic [22:0] fraction_3;
  logic        sign_3;
  logic        nan_3;
  logic        infinite_3;
  logic        zero_3;

  always_ff @(posedge clk) begin
    exponent_3 <= normalized_exponent;
    carry_3 <= rounded[23];
    fraction_3 <= rounded[22:0];
    sign_3 <= sign_2;
    nan_3 <= nan_2;
    infinite_3 <= infinite_2;
    zero_3 <= zero_2;
  end

  // check the exponent range
  // Compare before adding the rounding carry, to keep the carry off the compare path.
  logic        overflow;
  logic        underflow;
  logic [7:0]  exponent_field;
  logic [31:0] packed_result;

  assign overflow = ~exponent_3[9] & ((exponent_3 >= 10'd255) | ((exponent_3 == 10'd254) & carry_3));
  assign underflow = exponent_3[9] | ((exponent_3 == 10'd0) & ~carry_3);

  aiu_increment #(
    .WIDTH     (8),
    .CARRY_OUT (1'b0)
  ) u_exponent (
    .value    (exponent_3[7:0]),
    .carry_in (carry_3),
    .sum      (exponent_field)
  );

  always_comb begin
    if (nan_3) begin
      packed_result = 32'h7FC00000;
    end else if (infinite_3 | (~zero_3 & overflow)) begin
      packed_result = {sign_3, 8'hFF, 23'd0};
    end else if (zero_3 | underflow) begin
      packed_result = {sign_3, 31'd0};
    end else begin
      packed_result = {sign_3, exponent_field, fraction_3};
    end
  end

  // register stage 4
  always_ff @(posedge clk) begin
    product <= packed_result;
  end

endmodule
