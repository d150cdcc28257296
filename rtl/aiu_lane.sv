// Interpolation lane

module aiu_lane (
  input  logic            clk,
  input  logic            logic_reset,
  input  logic            load,
  input  logic [2:0][31:0] weights,
  input  logic [2:0][31:0] scalars,
  output logic [31:0]     result
);

  // An evaluation loaded in cycle t multiplies pair i in cycle t+1+i. Products
  // 0 and 1 meet in the adder in cycle t+6, product 2 waits in a register until
  // the first sum returns in cycle t+10, and the result leaves in cycle t+14. A
  // lane loads at most every three cycles, so the adder slots t+6 and t+10 of
  // successive evaluations never meet.

  // time the second addition
  logic [9:0] load_delay;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      load_delay <= '0;
    end else begin
      load_delay <= {load_delay[8:0], load};
    end
  end

  // feed the multiplier one pair a cycle
  logic [31:0] weight;
  logic [31:0] scalar;
  logic [31:0] next_weight;
  logic [31:0] next_scalar;
  logic [31:0] last_weight;
  logic [31:0] last_scalar;

  always_ff @(posedge clk) begin
    weight <= load ? weights[0] : next_weight;
    scalar <= load ? scalars[0] : next_scalar;
    next_weight <= load ? weights[1] : last_weight;
    next_scalar <= load ? scalars[1] : last_scalar;
    last_weight <= weights[2];
    last_scalar <= scalars[2];
  end

  logic [31:0] product;

  aiu_fp_mul u_multiply (
    .clk     (clk),
    .a       (weight),
    .b       (scalar),
    .product (product)
  );

  // hold products 0 and 2
  logic [31:0] first_product;
  logic [31:0] last_product;

  always_ff @(posedge clk) begin
    first_product <= product;
    if (load_delay[6]) begin
      last_product <= product;
    end
  end

  // add the products
  logic [31:0] adder_a;
  logic [31:0] adder_b;

  assign adder_a = load_delay[9] ? result : first_product;
  assign adder_b = load_delay[9] ? last_product : product;

  aiu_fp_add u_add (
    .clk (clk),
    .a   (adder_a),
    .b   (adder_b),
    .sum (result)
  );

endmodule
