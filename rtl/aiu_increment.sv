// Prefix incrementer

module aiu_increment #(
  parameter int WIDTH = 24,
  parameter bit CARRY_OUT = 1'b1,
  localparam int SUM_WIDTH = CARRY_OUT ? WIDTH + 1 : WIDTH
) (
  input  logic [WIDTH-1:0]     value,
  input  logic                 carry_in,
  output logic [SUM_WIDTH-1:0] sum
);

  // This is an explicit Kogge-Stone tree, because a plain a + b with a one-bit operand
  // is rebuilt as a chain of half adders by the full-adder extraction in synthesis.
  localparam int LEVELS = $clog2(SUM_WIDTH);

  // build the carry prefixes
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic [SUM_WIDTH-1:0] prefix;

    if (level == 0) begin : g_input
      assign prefix = {value[SUM_WIDTH-2:0], carry_in};
    end else begin : g_merge
      localparam int SPAN = 1 << (level - 1);

      assign prefix = g_level[level-1].prefix & {g_level[level-1].prefix[SUM_WIDTH-1-SPAN:0], {SPAN{1'b1}}};
    end
  end

  if (CARRY_OUT) begin : g_carry
    assign sum = {g_level[LEVELS].prefix[WIDTH], value ^ g_level[LEVELS].prefix[WIDTH-1:0]};
  end else begin : g_wrap
    assign sum = value ^ g_level[LEVELS].prefix;
  end

endmodule
