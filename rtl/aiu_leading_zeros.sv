// Leading-zero counter

module aiu_leading_zeros #(
  parameter int WIDTH = 32,
  localparam int LEVELS = $clog2(WIDTH),
  localparam int COUNT_WIDTH = $clog2(WIDTH + 1)
) (
  input  logic [WIDTH-1:0]       value,
  output logic [COUNT_WIDTH-1:0] count
);

  localparam int PADDED = 1 << LEVELS;

  logic [PADDED-1:0] padded;

  // pad below with ones
  if (PADDED == WIDTH) begin : g_exact
    assign padded = value;
  end else begin : g_pad
    assign padded = {value, {(PADDED - WIDTH){1'b1}}};
  end

  // merge pairs of blocks
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int BLOCKS = PADDED >> level;

    logic [BLOCKS-1:0]      zero;
    logic [COUNT_WIDTH-1:0] partial [BLOCKS];

    for (genvar block = 0; block < BLOCKS; block++) begin : g_block
      if (level == 0) begin : g_bit
        assign zero[block] = ~padded[block];
        assign partial[block] = '0;
      end else begin : g_merge
        logic upper_zero;
        logic lower_zero;

        assign upper_zero = g_level[level-1].zero[2*block+1];
        assign lower_zero = g_level[level-1].zero[2*block];
        assign zero[block] = upper_zero & lower_zero;
        assign partial[block] = upper_zero ? (g_level[level-1].partial[2*block] | (COUNT_WIDTH'(1) << (level - 1)))
                                           : g_level[level-1].partial[2*block+1];
      end
    end
  end

  // saturate an all-zero value at WIDTH
  assign count = g_level[LEVELS].zero[0] ? COUNT_WIDTH'(WIDTH) : g_level[LEVELS].partial[0];

endmodule
