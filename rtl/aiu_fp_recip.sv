// FP32 reciprocal

module aiu_fp_recip (
  input  logic        clk,
  input  logic [31:0] a,
  output logic [31:0] result
);

  // The significand d = D/2^23 gets a seed y0 = Y0/2^10 from a 128-entry table, then
  // e = 1 - d*y0, z = y0*(1 + e) and y = z*(1 + e^2), which is within 0.15 of
  // T = 2^48/D in units of 2^-25. One exact product A1*D then picks floor(T) from
  // two neighbours, and the significand is (floor(T) + 1) >> 1. No quotient is a
  // tie, because only a power of two has a finite reciprocal. The approximation
  // was checked over all 2^23 significands.

  localparam int SEEDS = 128;

  typedef logic [9:0] seed_table_t [SEEDS];

  // build the seed table
  function automatic seed_table_t seed_table();
    seed_table_t table_value;
    for (int index = 0; index < SEEDS; index++) begin
      int denominator = 257 + 2 * index;
      table_value[index] = 10'((2 * 262144 + denominator) / (2 * denominator));
    end
    return table_value;
  endfunction

  localparam seed_table_t SEED = seed_table();

  // result classes
  localparam logic [2:0] CLASS_NORMAL = 3'd0;
  localparam logic [2:0] CLASS_POWER = 3'd1;
  localparam logic [2:0] CLASS_ZERO = 3'd2;
  localparam logic [2:0] CLASS_INFINITE = 3'd3;
  localparam logic [2:0] CLASS_NAN = 3'd4;

  // classify and pick the exponent
  logic [23:0] divisor;
  logic [9:0]  seed;
  logic        fraction_zero;
  logic [8:0]  power_exponent;
  logic [8:0]  normal_exponent;
  logic [2:0]  class_value;
  logic [7:0]  exponent_value;

  assign divisor = {1'b1, a[22:0]};
  assign seed = SEED[a[22:16]];
  assign fraction_zero = a[22:0] == 23'd0;
  assign power_exponent = 9'd254 - {1'b0, a[30:23]};
  assign normal_exponent = 9'd253 - {1'b0, a[30:23]};

  always_comb begin
    exponent_value = normal_exponent[7:0];
    if (a[30:23] == 8'hFF) begin
      class_value = fraction_zero ? CLASS_ZERO : CLASS_NAN;
    end else if (a[30:23] == 8'h00) begin
      class_value = CLASS_INFINITE;
    end else if (fraction_zero) begin
      class_value = (power_exponent == 9'd0) ? CLASS_ZERO : CLASS_POWER;
      exponent_value = power_exponent[7:0];
    end else begin
      class_value = (normal_exponent[8] | (normal_exponent == 9'd0)) ? CLASS_ZERO : CLASS_NORMAL;
    end
  end

  // form e
  // Only -D*Y0 modulo 2^27 is formed, which equals e*2^33 because |e| < 2^-7.
  logic [6:0][26:0] error_rows;
  logic [3:0][26:0] error_partial;

  aiu_booth_rows #(
    .MULTIPLICAND_WIDTH (24),
    .MULTIPLIER_WIDTH   (10),
    .NEGATE             (1'b1),
    .WIDTH              (27)
  ) u_error_rows (
    .multiplicand (divisor),
    .multiplier   (seed),
    .rows         (error_rows)
  );

  aiu_carry_save_tree #(
    .ROWS        (7),
    .WIDTH       (27),
    .OUTPUT_ROWS (4)
  ) u_error_tree (
    .rows    (error_rows),
    .reduced (error_partial)
  );

  // register stage 1
  logic [3:0][26:0] error_partial_1;
  logic [23:0]      divisor_1;
  logic [9:0]       seed_1;
  logic             sign_1;
  logic [2:0]       class_1;
  logic [7:0]       exponent_1;

  always_ff @(posedge clk) begin
    error_partial_1 <= error_partial;
    divisor_1 <= divisor;
    seed_1 <= seed;
    sign_1 <= a[31];
    class_1 <= class_value;
    exponent_1 <= exponent_value;
  end

  // resolve e
  logic [1:0][26:0] error_sums;

  aiu_carry_save_tree #(
    .ROWS  (4),
    .WIDTH (27)
  ) u_error_final (
    .rows    (error_partial_1),
    .reduced (error_sums)
  );

  // register stage 2
  logic [26:0] error_2;
  logic [23:0] divisor_2;
  logic [9:0]  seed_2;
  logic        sign_2;
  logic [2:0]  class_2;
  logic [7:0]  exponent_2;

  always_ff @(posedge clk) begin
    error_2 <= error_sums[0] + error_sums[1];
    divisor_2 <= divisor_1;
    seed_2 <= seed_1;
    sign_2 <= sign_1;
    class_2 <= class_1;
    exponent_2 <= exponent_1;
  end

  // form z and e squared
  logic [33:0]      one_plus_error;
  logic [6:0][43:0] estimate_rows;
  logic [1:0][43:0] estimate_sums;
  logic [8:0][31:0] square_rows;
  logic [1:0][31:0] square_sums;

  assign one_plus_error = {~error_2[26], {7{error_2[26]}}, error_2[25:0]};

  aiu_booth_rows #(
    .MULTIPLICAND_WIDTH (34),
    .MULTIPLIER_WIDTH   (10),
    .WIDTH              (44)
  ) u_estimate_rows (
    .multiplicand (one_plus_error),
    .multiplier   (seed_2),
    .rows         (estimate_rows)
  );

  aiu_carry_save_tree #(
    .ROWS  (7),
    .WIDTH (44)
  ) u_estimate_tree (
    .rows    (estimate_rows),
    .reduced (estimate_sums)
  );

  aiu_booth_rows #(
    .MULTIPLICAND_WIDTH  (16),
    .MULTIPLICAND_SIGNED (1'b1),
    .MULTIPLIER_WIDTH    (16),
    .MULTIPLIER_SIGNED   (1'b1),
    .WIDTH               (32)
  ) u_square_rows (
    .multiplicand (error_2[26:11]),
    .multiplier   (error_2[26:11]),
    .rows         (square_rows)
  );

  aiu_carry_save_tree #(
    .ROWS  (9),
    .WIDTH (32)
  ) u_square_tree (
    .rows    (square_rows),
    .reduced (square_sums)
  );

  // register stage 3
  logic [1:0][43:0] estimate_sums_3;
  logic [1:0][31:0] square_sums_3;
  logic [23:0]      divisor_3;
  logic             sign_3;
  logic [2:0]       class_3;
  logic [7:0]       exponent_3;

  always_ff @(posedge clk) begin
    estimate_sums_3 <= estimate_sums;
    square_sums_3 <= square_sums;
    divisor_3 <= divisor_2;
    sign_3 <= sign_2;
    class_3 <= class_2;
    exponent_3 <= exponent_2;
  end

  // resolve z and e squared
  logic [31:0] estimate;
  logic [14:0] square;

  assign estimate = 32'((estimate_sums_3[0] + estimate_sums_3[1]) >> 12);
  assign square = 15'((square_sums_3[0] + square_sums_3[1]) >> 14);

  // register stage 4
  logic [31:0] estimate_4;
  logic [14:0] square_4;
  logic [23:0] divisor_4;
  logic        sign_4;
  logic [2:0]  class_4;
  logic [7:0]  exponent_4;

  always_ff @(posedge clk) begin
    estimate_4 <= estimate;
    square_4 <= square;
    divisor_4 <= divisor_3;
    sign_4 <= sign_3;
    class_4 <= class_3;
    exponent_4 <= exponent_3;
  end

  // refine y
  // y*2^31 = floor(z*2^31) + floor(z_high*e_high^2 / 2^14). The product uses a plain
  // AND array, whose rows never wrap, so that its floor can be taken from carry-save form.
  logic [14:0][31:0] refine_rows;
  logic [1:0][31:0]  refine_sums;

  for (genvar row = 0; row < 15; row++) begin : g_refine
    assign refine_rows[row] = {16'd0, estimate_4[31:16] & {16{square_4[row]}}} << row;
  end

  aiu_carry_save_tree #(
    .ROWS  (15),
    .WIDTH (32)
  ) u_refine_tree (
    .rows    (refine_rows),
    .reduced (refine_sums)
  );

  // register stage 5
  logic [1:0][31:0] refine_sums_5;
  logic [31:0]      base_5;
  logic [23:0]      divisor_5;
  logic             sign_5;
  logic [2:0]       class_5;
  logic [7:0]       exponent_5;

  always_ff @(posedge clk) begin
    refine_sums_5 <= refine_sums;
    base_5 <= estimate_4;
    divisor_5 <= divisor_4;
    sign_5 <= sign_4;
    class_5 <= class_4;
    exponent_5 <= exponent_4;
  end

  // round y to A1, which is floor(T) or floor(T) + 1
  logic             low_carry;
  logic [3:0][33:0] candidate_rows;
  logic [1:0][33:0] candidate_sums;
  logic [25:0]      candidate;

  assign low_carry = 1'(({1'b0, refine_sums_5[0][13:0]} + {1'b0, refine_sums_5[1][13:0]}) >> 14);
  assign candidate_rows = {{2'b00, base_5},
                           {16'd0, refine_sums_5[0][31:14]},
                           {16'd0, refine_sums_5[1][31:14]},
                           {28'd0, 1'b1, 4'd0, low_carry}};

  aiu_carry_save_tree #(
    .ROWS  (4),
    .WIDTH (34)
  ) u_candidate_tree (
    .rows    (candidate_rows),
    .reduced (candidate_sums)
  );

  assign candidate = 26'((candidate_sums[0] + candidate_sums[1]) >> 6);

  // register stage 6
  logic [25:0] candidate_6;
  logic [23:0] divisor_6;
  logic        sign_6;
  logic [2:0]  class_6;
  logic [7:0]  exponent_6;

  always_ff @(posedge clk) begin
    candidate_6 <= candidate;
    divisor_6 <= divisor_5;
    sign_6 <= sign_5;
    class_6 <= class_5;
    exponent_6 <= exponent_5;
  end

  // check A1 against T
  // A1*D - 2^48 - 1 is below 2^25 in magnitude, so only its low 27 bits are formed, and
  // their sign tells whether A1*D <= 2^48.
  logic [13:0][26:0] check_rows;
  logic [14:0][26:0] check_all;
  logic [3:0][26:0]  check_partial;
  logic [22:0]       candidate_next;

  aiu_booth_rows #(
    .MULTIPLICAND_WIDTH (26),
    .MULTIPLIER_WIDTH   (24),
    .WIDTH              (27)
  ) u_check_rows (
    .multiplicand (candidate_6),
    .multiplier   (divisor_6),
    .rows         (check_rows)
  );

  assign check_all = {{27{1'b1}}, check_rows};

  // form the upper candidate
  aiu_increment #(
    .WIDTH     (23),
    .CARRY_OUT (1'b0)
  ) u_next (
    .value    (candidate_6[23:1]),
    .carry_in (candidate_6[0]),
    .sum      (candidate_next)
  );

  aiu_carry_save_tree #(
    .ROWS        (15),
    .WIDTH       (27),
    .OUTPUT_ROWS (4)
  ) u_check_tree (
    .rows    (check_all),
    .reduced (check_partial)
  );

  // register stage 7
  logic [3:0][26:0] check_partial_7;
  logic [22:0]      lower_7;
  logic [22:0]      upper_7;
  logic             sign_7;
  logic [2:0]       class_7;
  logic [7:0]       exponent_7;

  always_ff @(posedge clk) begin
    check_partial_7 <= check_partial;
    lower_7 <= candidate_6[23:1];
    upper_7 <= candidate_next;
    sign_7 <= sign_6;
    class_7 <= class_6;
    exponent_7 <= exponent_6;
  end

  // choose the significand and pack
  logic [1:0][26:0] check_sums;
  logic             below;
  logic [31:0]      packed_result;

  aiu_carry_save_tree #(
    .ROWS  (4),
    .WIDTH (27)
  ) u_check_final (
    .rows    (check_partial_7),
    .reduced (check_sums)
  );

  assign below = 1'((check_sums[0] + check_sums[1]) >> 26);

  always_comb begin
    case (class_7)
      CLASS_NORMAL:   packed_result = {sign_7, exponent_7, below ? upper_7 : lower_7};
      CLASS_POWER:    packed_result = {sign_7, exponent_7, 23'd0};
      CLASS_ZERO:     packed_result = {sign_7, 31'd0};
      CLASS_INFINITE: packed_result = {sign_7, 8'hFF, 23'd0};
      default:        packed_result = 32'h7FC00000;
    endcase
  end

  // register stage 8
  always_ff @(posedge clk) begin
    result <= packed_result;
  end

endmodule
