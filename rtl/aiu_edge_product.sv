// Edge function product

module aiu_edge_product (
  input  logic        clk,
  input  logic [24:0] a,
  input  logic [25:0] b,
  input  logic [24:0] c,
  input  logic [25:0] d,
  output logic [25:0]      low_sum,
  output logic             low_carry,
  output logic [1:0][24:0] high_sums
);

  // form a*b - c*d in one tree
  logic [13:0][50:0] positive_rows;
  logic [13:0][50:0] negative_rows;
  logic [5:0][50:0]  partial_sums;

  aiu_booth_rows #(
    .MULTIPLICAND_WIDTH  (25),
    .MULTIPLICAND_SIGNED (1'b1),
    .MULTIPLIER_WIDTH    (26),
    .MULTIPLIER_SIGNED   (1'b1),
    .WIDTH               (51)
  ) u_positive (
    .multiplicand (a),
    .multiplier   (b),
    .rows         (positive_rows)
  );

  aiu_booth_rows #(
    .MULTIPLICAND_WIDTH  (25),
    .MULTIPLICAND_SIGNED (1'b1),
    .MULTIPLIER_WIDTH    (26),
    .MULTIPLIER_SIGNED   (1'b1),
    .NEGATE              (1'b1),
    .WIDTH               (51)
  ) u_negative (
    .multiplicand (c),
    .multiplier   (d),
    .rows         (negative_rows)
  );

  aiu_carry_save_tree #(
    .ROWS        (28),
    .WIDTH       (51),
    .OUTPUT_ROWS (6)
  ) u_first (
    .rows    ({negative_rows, positive_rows}),
    .reduced (partial_sums)
  );

  // register stage 1
  logic [5:0][50:0] partial_sums_1;

  always_ff @(posedge clk) begin
    partial_sums_1 <= partial_sums;
  end

  logic [1:0][50:0] final_sums;

  aiu_carry_save_tree #(
    .ROWS  (6),
    .WIDTH (51)
  ) u_second (
    .rows    (partial_sums_1),
    .reduced (final_sums)
  );

  // resolve the low half
  logic [26:0] low_total;

  assign low_total = {1'b0, final_sums[0][25:0]} + {1'b0, final_sums[1][25:0]};

  // register stage 2
  always_ff @(posedge clk) begin
    low_sum <= low_total[25:0];
    low_carry <= low_total[26];
    high_sums <= {final_sums[1][50:26], final_sums[0][50:26]};
  end

endmodule
