// Evaluation sequencer

module aiu_sequencer #(
  parameter int LANES = 2,
  parameter int ROWS = 24,
  parameter int WORDS = 36
) (
  input  logic       clk,
  input  logic       logic_reset,
  input  logic [3:0] attr_count,
  // group waiting for the lanes
  input  logic       next_valid,
  input  logic [3:0] next_cover,
  input  logic [2:0] next_bank,
  input  logic       next_weights_ready,
  output logic       start,
  // result store rows
  input  logic       row_released,
  // one evaluation
  output logic       issue,
  output logic [1:0] issue_lane,
  output logic [3:0] issue_scalar,
  output logic [1:0] issue_position,
  output logic [2:0] issue_bank,
  output logic       issue_last,
  output logic [4:0] issue_row,
  output logic       issue_store,
  output logic       issue_derivative,
  output logic [WORDS-1:0] issue_word
);

  // Evaluation order: scalars 0 and 1 at samples 0 to 3, then scalars 2 to N-1 at
  // each covered sample. Lane l takes the evaluations issued in cycles with phase l,
  // and a group of N > 1 starts only at phase 0, so it costs 3*ceil(E/LANES) cycles.

  // count the lane phase
  logic [1:0] phase;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      phase <= 2'd0;
    end else begin
      phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
    end
  end

  // derive sizes from N
  logic       single_scalar;
  logic       wide;
  logic [1:0] beats;
  logic [3:0] last_scalar;

  assign single_scalar = attr_count == 4'd1;
  assign wide = attr_count > 4'd2;
  assign beats = (attr_count > 4'd8) ? 2'd3 : ((attr_count > 4'd4) ? 2'd2 : 2'd1);
  assign last_scalar = attr_count - 4'd1;

  // count the rows of the next group
  logic [2:0] next_count;
  logic [3:0] next_rows;

  assign next_count = {2'b00, next_cover[0]} + {2'b00, next_cover[1]} + {2'b00, next_cover[2]} +
                      {2'b00, next_cover[3]};
  assign next_rows = (beats == 2'd1) ? {1'b0, next_count} :
                     ((beats == 2'd2) ? {next_count, 1'b0} : {1'b0, next_count} + {next_count, 1'b0});

  // rank the covered samples
  logic [3:0][3:0] next_offset;

  for (genvar sample = 0; sample < 4; sample++) begin : g_offset
    logic [1:0] rank;

    if (sample == 0) begin : g_first
      assign rank = 2'd0;
    end else begin : g_later
      always_comb begin
        rank = 2'd0;
        for (int lower = 0; lower < sample; lower++) begin
          rank = rank + {1'b0, next_cover[lower]};
        end
      end
    end

    assign next_offset[sample] = (beats == 2'd1) ? {2'b00, rank} :
                                 ((beats == 2'd2) ? {1'b0, rank, 1'b0} : {2'b00, rank} + {1'b0, rank, 1'b0});
  end

  // hold the lane group
  logic            active;
  logic            second_part;
  logic [1:0]      position;
  logic [3:0]      scalar;
  logic [3:0]      covered;
  logic [2:0]      bank;
  logic [4:0]      base_row;
  logic [3:0][3:0] offset;
  logic [4:0]      write_row;
  logic [4:0]      used_rows;

  // find the next evaluation
  logic       part_end;
  logic       group_end;
  logic [3:0] later;
  logic [1:0] next_covered;
  logic [1:0] first_covered;

  assign later = covered & ~((4'b0010 << position) - 4'd1);
  assign next_covered = later[0] ? 2'd0 : (later[1] ? 2'd1 : (later[2] ? 2'd2 : 2'd3));
  assign first_covered = covered[0] ? 2'd0 : (covered[1] ? 2'd1 : (covered[2] ? 2'd2 : 2'd3));

  always_comb begin
    if (~second_part) begin
      part_end = (scalar[0] | single_scalar) & (position == 2'd3);
      group_end = part_end & ~wide;
    end else begin
      part_end = (scalar == last_scalar) & (later == 4'd0);
      group_end = part_end;
    end
  end

  // issue in lane phases
  logic finishing;
  logic room;

  assign issue = active & (phase < 2'(LANES));
  assign finishing = issue & group_end;
  assign room = {1'b0, used_rows} + {2'b00, next_rows} <= 6'(ROWS);
  // A group of one scalar needs at most 6 lane cycles, fewer than the barycentric unit's 8, so it
  // starts at any phase; the lanes' load slots stay three cycles apart.
  assign start = ((phase == 2'd2) | single_scalar) & (~active | finishing) & next_valid & next_weights_ready &
                 room;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      active <= 1'b0;
      write_row <= 5'd0;
      used_rows <= 5'd0;
    end else begin
      if (start) begin
        active <= 1'b1;
      end else if (finishing) begin
        active <= 1'b0;
      end
      if (start) begin
        write_row <= ({1'b0, write_row} + {2'b00, next_rows} >= 6'(ROWS)) ? write_row + {1'b0, next_rows} - 5'(ROWS)
                                                                          : write_row + {1'b0, next_rows};
      end
      used_rows <= used_rows + (start ? {1'b0, next_rows} : 5'd0) - {4'd0, row_released};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      second_part <= 1'b0;
      position <= 2'd0;
      scalar <= 4'd0;
      covered <= next_cover;
      bank <= next_bank;
      base_row <= write_row;
      offset <= next_offset;
    end else if (issue) begin
      if (~second_part) begin
        if (~scalar[0] & ~single_scalar) begin
          scalar <= 4'd1;
        end else if (position != 2'd3) begin
          scalar <= 4'd0;
          position <= position + 2'd1;
        end else begin
          second_part <= 1'b1;
          scalar <= 4'd2;
          position <= first_covered;
        end
      end else if (scalar != last_scalar) begin
        scalar <= scalar + 4'd1;
      end else begin
        scalar <= 4'd2;
        position <= next_covered;
      end
    end
  end

  // find the attribute buffer word
  // Groups take N words each, in their order, so the next group's first word
  // follows the current group's last. The word of each evaluation is kept one-hot
  // in a register beside its scalar, because a binary select fanned out to every
  // bit of the ring's read multiplexer and missed setup after global routing.
  logic [WORDS-1:0] next_base;
  logic [WORDS-1:0] group_base;
  logic [WORDS-1:0] word;

  function automatic logic [WORDS-1:0] rotate(input logic [WORDS-1:0] value, input int unsigned count);
    return (value << count) | (value >> (WORDS - count));
  endfunction

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      next_base <= WORDS'(1);
    end else if (start) begin
      next_base <= rotate(next_base, 32'(attr_count));
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      group_base <= next_base;
      word <= next_base;
    end else if (issue) begin
      if (~second_part) begin
        if (~scalar[0] & ~single_scalar) begin
          word <= rotate(group_base, 1);
        end else if (position != 2'd3) begin
          word <= group_base;
        end else begin
          word <= rotate(group_base, 2);
        end
      end else if (scalar != last_scalar) begin
        word <= rotate(word, 1);
      end else begin
        word <= rotate(group_base, 2);
      end
    end
  end

  assign issue_word = word;

  // place the result row
  logic [5:0] row_sum;

  assign row_sum = {1'b0, base_row} + {2'b00, offset[position]} + {4'd0, scalar[3:2]};

  assign issue_lane = phase;
  assign issue_scalar = scalar;
  assign issue_position = position;
  assign issue_bank = bank;
  assign issue_last = group_end;
  assign issue_row = 5'((row_sum >= 6'(ROWS)) ? row_sum - 6'(ROWS) : row_sum);
  assign issue_store = covered[position];
  assign issue_derivative = ~second_part & (position != 2'd3);

endmodule
