// FP unit testbench

module aiu_fp_testbench (
  input  logic        clk,
  input  logic [63:0] operand_a,
  input  logic [31:0] operand_b,
  output logic [31:0] product,
  output logic [31:0] sum,
  output logic [31:0] reciprocal,
  output logic [31:0] converted,
  output logic [15:0] lod
);

  aiu_fp_mul u_mul (
    .clk     (clk),
    .a       (operand_a[31:0]),
    .b       (operand_b),
    .product (product)
  );

  aiu_fp_add u_add (
    .clk (clk),
    .a   (operand_a[31:0]),
    .b   (operand_b),
    .sum (sum)
  );

  aiu_fp_recip u_recip (
    .clk    (clk),
    .a      (operand_a[31:0]),
    .result (reciprocal)
  );

  aiu_int_to_fp u_convert (
    .clk    (clk),
    .value  (operand_a[50:0]),
    .result (converted)
  );

  aiu_lod u_lod (
    .clk    (clk),
    .first  (operand_a[30:0]),
    .second (operand_b[30:0]),
    .lod    (lod)
  );

endmodule
