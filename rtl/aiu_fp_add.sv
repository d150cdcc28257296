// FP32 adder

module aiu_fp_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // classify operands
  logic a_zero;
  logic b_zero;
  logic a_infinite;
  logic b_infinite;
  logic a_nan;
  logic b_nan;

  assign a_zero = a[30:23] == 8'h00;
  assign b_zero = b[30:23] == 8'h00;
  assign a_infinite = (a[30:23] == 8'hFF) & (a[22:0] == 23'd0);
  assign b_infinite = (b[30:23] == 8'hFF) & (b[22:0] == 23'd0);
  assign a_nan = (a[30:23] == 8'hFF) & (a[22:0] != 23'd0);
  assign b_nan = (b[30:23] == 8'hFF) & (b[22:0] != 23'd0);

  // order by magnitude
  logic       swap;
  logic [7:0] a_minus_b;
  logic [7:0] b_minus_a;
  logic [7:0] distance;
  logic [4:0] shift;

  assign swap = b[30:0] > a[30:0];
  assign a_minus_b = a[30:23] - b[30:23];
  assign b_minus_a = b[30:23] - a[30:23];
  assign distance = swap ? b_minus_a : a_minus_b;
  assign shift = (distance > 8'd26) ? 5'd26 : distance[4:0];

  // register stage 1
  logic        sign_1;
  logic [7:0]  exponent_1;
  logic [23:0] large_1;
  logic [23:0] small_1;
  logic [4:0]  shift_1;
  logic        subtract_1;
  logic        nan_1;
  logic        infinite_1;
  logic        infinite_sign_1;
  logic        both_zero_1;
  logic        zero_sign_1;

  always_ff @(posedge clk) begin
    sign_1 <= swap ? b[31] : a[31];
    exponent_1 <= swap ? b[30:23] : a[30:23];
    large_1 <= swap ? {~b_zero, b[22:0]} : {~a_zero, a[22:0]};
    small_1 <= swap ? {1'b1, a[22:0]} & {24{~a_zero}} : {1'b1, b[22:0]} & {24{~b_zero}};
    shift_1 <= shift;
    subtract_1 <= a[31] ^ b[31];
    nan_1 <= a_nan | b_nan | (a_infinite & b_infinite & (a[31] ^ b[31]));
    infinite_1 <= a_infinite | b_infinite;
    infinite_sign_1 <= a_infinite ? a[31] : b[31];
    both_zero_1 <= a_zero & b_zero;
    zero_sign_1 <= a[31] & b[31];
  end

  // align the smaller operand
  logic [49:0] shifted;
  logic [26:0] aligned;
  logic [27:0] total;

  assign shifted = {small_1, 26'd0} >> shift_1;
  assign aligned = {shifted[49:24], shifted[23:0] != 24'd0};
  assign total = subtract_1 ? {1'b0, large_1, 3'd0} - {1'b0, aligned}
                            : {1'b0, large_1, 3'd0} + {1'b0, aligned};

  // register stage 2
  logic [27:0] total_2;
  logic        sign_2;
  logic [7:0]  exponent_2;
  logic        nan_2;
  logic        infinite_2;
  logic        infinite_sign_2;
  logic        both_zero_2;
  logic        zero_sign_2;

  always_ff @(posedge clk) begin
    total_2 <= total;
    sign_2 <= sign_1;
    exponent_2 <= exponent_1;
    nan_2 <= nan_1;
    infinite_2 <= infinite_1;
    infinite_sign_2 <= infinite_sign_1;
    both_zero_2 <= both_zero_1;
    zero_sign_2 <= zero_sign_1;
  end

  // normalize to bit 27
  logic [4:0]  leading;
  logic [26:0] normalized;

  aiu_leading_zeros #(
    .WIDTH (28)
  ) u_leading (
    .value (total_2),
    .count (leading)
  );

  assign normalized = total_2[26:0] << leading;

  // register stage 3
  logic [22:0] fraction_3;
  logic        guard_3;
  logic        sticky_3;
  logic [9:0]  exponent_3;
  logic        cancelled_3;
  logic        sign_3;
  logic        nan_3;
  logic        infinite_3;
  logic        infinite_sign_3;
  logic        both_zero_3;
  logic        zero_sign_3;

  always_ff @(posedge clk) begin
    fraction_3 <= normalized[26:4];
    guard_3 <= normalized[3];
    sticky_3 <= normalized[2:0] != 3'd0;
    exponent_3 <= {2'b00, exponent_2} + 10'd1 - {5'd0, leading};
    cancelled_3 <= total_2 == 28'd0;
    sign_3 <= sign_2;
    nan_3 <= nan_2;
    infinite_3 <= infinite_2;
    infinite_sign_3 <= infinite_sign_2;
    both_zero_3 <= both_zero_2;
    zero_sign_3 <= zero_sign_2;
  end

  // round to nearest even
  logic        round_up;
  logic [23:0] rounded;
  logic        overflow;
  logic        underflow;
  logic [7:0]  exponent_field;
  logic [31:0] packed_result;

  assign round_up = guard_3 & (sticky_3 | fraction_3[0]);

  aiu_increment #(
    .WIDTH (23)
  ) u_round (
    .value    (fraction_3),
    .carry_in (round_up),
    .sum      (rounded)
  );

  // check the exponent range
  // Compare before adding the rounding carry, to keep the carry off the compare path.
  assign overflow = ~exponent_3[9] & ((exponent_3 >= 10'd255) | ((exponent_3 == 10'd254) & rounded[23]));
  assign underflow = exponent_3[9] | ((exponent_3 == 10'd0) & ~rounded[23]);

  aiu_increment #(
    .WIDTH     (8),
    .CARRY_OUT (1'b0)
  ) u_exponent (
    .value    (exponent_3[7:0]),
    .carry_in (rounded[23]),
    .sum      (exponent_field)
  );

  always_comb begin
    if (nan_3) begin
      packed_result = 32'h7FC00000;
    end else if (infinite_3) begin
      packed_result = {infinite_sign_3, 8'hFF, 23'd0};
    end else if (both_zero_3) begin
      packed_result = {zero_sign_3, 31'd0};
    end else if (cancelled_3) begin
      packed_result = 32'd0;
    end else if (overflow) begin
      packed_result = {sign_3, 8'hFF, 23'd0};
    end else if (underflow) begin
      packed_result = {sign_3, 31'd0};
    end else begin
      packed_result = {sign_3, exponent_field, rounded[22:0]};
    end
  end

  // register stage 4
  always_ff @(posedge clk) begin
    sum <= packed_result;
  end

endmodule
