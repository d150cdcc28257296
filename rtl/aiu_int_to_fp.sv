// Integer to FP32 conversion

module aiu_int_to_fp (
  input  logic        clk,
  input  logic [50:0] value,
  output logic [31:0] result
);

  // take the magnitude
  logic        negative;
  logic [50:0] magnitude;
  logic [5:0]  leading;

  assign negative = value[50];
  assign magnitude = negative ? -value : value;

  aiu_leading_zeros #(
    .WIDTH (51)
  ) u_leading (
    .value (value ^ {51{negative}}),
    .count (leading)
  );

  // register stage 1
  logic [50:0] magnitude_1;
  logic [5:0]  shift_1;
  logic        negative_1;
  logic        zero_1;

  always_ff @(posedge clk) begin
    magnitude_1 <= magnitude;
    shift_1 <= leading - {5'd0, negative};
    negative_1 <= negative;
    zero_1 <= value == 51'd0;
  end

  // normalize the magnitude
  // A negative value may need one more position, since -v can have one leading zero
  // fewer than ~v, whose count is taken.
  logic [50:0] coarse;
  logic [7:0]  exponent;

  assign coarse = magnitude_1 << shift_1;
  assign exponent = 8'd177 - {2'd0, shift_1} - {7'd0, ~coarse[50]};

  // register stage 2
  logic [22:0] fraction_2;
  logic        guard_2;
  logic        sticky_2;
  logic [7:0]  exponent_2;
  logic        negative_2;
  logic        zero_2;

  always_ff @(posedge clk) begin
    fraction_2 <= coarse[50] ? coarse[49:27] : coarse[48:26];
    guard_2 <= coarse[50] ? coarse[26] : coarse[25];
    sticky_2 <= coarse[50] ? (coarse[25:0] != 26'd0) : (coarse[24:0] != 25'd0);
    exponent_2 <= exponent;
    negative_2 <= negative_1;
    zero_2 <= zero_1;
  end

  // round to nearest even
  logic        round_up;
  logic [23:0] rounded;

  logic [7:0]  exponent_field;

  assign round_up = guard_2 & (sticky_2 | fraction_2[0]);

  aiu_increment #(
    .WIDTH (23)
  ) u_round (
    .value    (fraction_2),
    .carry_in (round_up),
    .sum      (rounded)
  );

  aiu_increment #(
    .WIDTH     (8),
    .CARRY_OUT (1'b0)
  ) u_exponent (
    .value    (exponent_2),
    .carry_in (rounded[23]),
    .sum      (exponent_field)
  );

  // register stage 3
  always_ff @(posedge clk) begin
    if (zero_2) begin
      result <= 32'd0;
    end else begin
      result <= {negative_2, exponent_field, rounded[22:0]};
    end
  end

endmodule
