// Carry-save reduction tree

module aiu_carry_save_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8,
  parameter int OUTPUT_ROWS = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0]        rows,
  output logic [OUTPUT_ROWS-1:0][WIDTH-1:0] reduced
);

  function automatic int rows_after(int count);
    return (count / 3) * 2 + count % 3;
  endfunction

  function automatic int rows_at(int level);
    int count = ROWS;
    for (int index = 0; index < level; index++) begin
      count = rows_after(count);
    end
    return count;
  endfunction

  function automatic int level_count();
    int count = ROWS;
    int levels = 0;
    while (count > OUTPUT_ROWS) begin
      count = rows_after(count);
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_at(level);

    logic [WIDTH-1:0] current [COUNT];

    if (level == 0) begin : g_load
      for (genvar row = 0; row < COUNT; row++) begin : g_row
        assign current[row] = rows[row];
      end
    end else begin : g_compress
      localparam int PREVIOUS = rows_at(level - 1);
      localparam int GROUPS = PREVIOUS / 3;

      // compress three rows into two
      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] first;
        logic [WIDTH-1:0] second;
        logic [WIDTH-1:0] third;

        assign first = g_level[level-1].current[3*group];
        assign second = g_level[level-1].current[3*group+1];
        assign third = g_level[level-1].current[3*group+2];
        assign current[2*group] = first ^ second ^ third;
        assign current[2*group+1] = {(first[WIDTH-2:0] & second[WIDTH-2:0]) |
                                     (first[WIDTH-2:0] & third[WIDTH-2:0]) |
                                     (second[WIDTH-2:0] & third[WIDTH-2:0]), 1'b0};
      end

      // pass leftover rows
      for (genvar row = 3 * GROUPS; row < PREVIOUS; row++) begin : g_pass
        assign current[row-GROUPS] = g_level[level-1].current[row];
      end
    end
  end

  // emit rows and zero padding
  for (genvar row = 0; row < OUTPUT_ROWS; row++) begin : g_output
    if (row < rows_at(LEVELS)) begin : g_row
      assign reduced[row] = g_level[LEVELS].current[row];
    end else begin : g_zero
      assign reduced[row] = '0;
    end
  end

endmodule
