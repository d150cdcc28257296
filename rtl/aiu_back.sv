// Interpolator back end

module aiu_back #(
  parameter int LANES = 2
) (
  input  logic                         clk,
  input  logic                         port_reset,
  input  logic                         logic_reset,
  input  logic                         scan_enable,
  input  logic [3:0]                   cfg_attr_count,
  input  logic                         group_valid,
  output logic                         group_ready,
  input  logic                         group_slot,
  input  logic [15:0]                  group_x,
  input  logic [15:0]                  group_y,
  input  logic [15:0]                  group_triangle,
  input  logic [3:0]                   group_cover,
  input  logic [1:0][2:0][23:0]        operand_x,
  input  logic [1:0][2:0][23:0]        operand_y,
  input  logic [1:0][2:0][31:0]        operand_w,
  input  logic [1:0][2:0][11:0][31:0]  operand_attr,
  output logic                         operand_release,
  output logic                         back_idle,
  output logic                         out_valid,
  input  logic                         out_ready,
  output logic [191:0]                 out_data,
  output logic                         out_last
);

  localparam int QUEUE = 16;
  localparam int QB = $clog2(QUEUE);
  localparam int ROWS = 24;
  localparam int RESULT_STAGE = 14;
  localparam int BANKS = 6;
  localparam int WORDS = 36;

  // A group is held in the queue from acceptance until the output takes it. It
  // owns a weight bank and N words of the attribute buffer from acceptance until
  // its last evaluation issues. Its scalars are read out of the operand slot one
  // word a cycle from the cycle after acceptance, and the slot is released once
  // they are copied and the barycentric unit has read x and y, which is three
  // cycles after acceptance at the earliest.

  // queue the groups
  logic [QB-1:0] accept_pointer;
  logic [QB-1:0] start_pointer;
  logic [QB-1:0] output_pointer;
  logic [QB:0]   queue_count;
  logic [2:0] waiting_count;
  logic       accept;
  logic       start;
  logic       group_taken;

  typedef struct packed {
    logic [15:0] x;
    logic [15:0] y;
    logic [15:0] triangle;
    logic [3:0]  covered;
  } entry_t;

  entry_t queue [QUEUE];

  for (genvar entry = 0; entry < QUEUE; entry++) begin : g_entry
    logic   gated_clk;
    entry_t value;

    aiu_clock_gate u_gate (
      .clk         (clk),
      .enable      (accept & (accept_pointer == QB'(entry))),
      .scan_enable (scan_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= '{x: group_x, y: group_y, triangle: group_triangle, covered: group_cover};
    end

    assign queue[entry] = value;
  end

  // assign weight banks in turn
  logic [2:0]       accept_bank;
  logic [2:0]       start_bank;
  logic [BANKS-1:0] bank_busy;
  logic [BANKS-1:0] bank_ready;
  logic             start_ready;
  logic             issue;
  logic             issue_last;
  logic [2:0]       issue_bank;

  // count the words of the attribute buffer in use
  logic [5:0] words_used;
  logic [3:0] copy_count;
  logic       words_room;

  assign words_room = {1'b0, words_used} + {3'b000, cfg_attr_count} <= 7'(WORDS);
  assign group_ready = start_ready & ~bank_busy[accept_bank] & (queue_count != (QB+1)'(QUEUE)) & words_room &
                       (copy_count <= 4'd1);
  assign accept = group_valid & group_ready;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      accept_pointer <= '0;
      start_pointer <= '0;
      output_pointer <= '0;
      queue_count <= '0;
      waiting_count <= 3'd0;
      accept_bank <= 3'd0;
      start_bank <= 3'd0;
      bank_busy <= '0;
      words_used <= 6'd0;
    end else begin
      if (accept) begin
        accept_pointer <= accept_pointer + 1'b1;
        accept_bank <= (accept_bank == 3'(BANKS - 1)) ? 3'd0 : accept_bank + 3'd1;
      end
      if (start) begin
        start_pointer <= start_pointer + 1'b1;
        start_bank <= (start_bank == 3'(BANKS - 1)) ? 3'd0 : start_bank + 3'd1;
      end
      if (group_taken) begin
        output_pointer <= output_pointer + 1'b1;
      end
      queue_count <= queue_count + (QB+1)'(accept) - (QB+1)'(group_taken);
      waiting_count <= waiting_count + {2'b00, accept} - {2'b00, start};
      for (int bank = 0; bank < BANKS; bank++) begin
        if (accept & (accept_bank == 3'(bank))) begin
          bank_busy[bank] <= 1'b1;
        end else if (issue & issue_last & (issue_bank == 3'(bank))) begin
          bank_busy[bank] <= 1'b0;
        end
      end
      words_used <= words_used + (accept ? {2'b00, cfg_attr_count} : 6'd0) -
                    ((issue & issue_last) ? {2'b00, cfg_attr_count} : 6'd0);
    end
  end

  // compute the weights
  logic       weight_written;
  logic [2:0] written_bank;
  logic [1:0] written_position;
  logic [1:0] issue_position;
  logic [2:0][31:0] weights;

  aiu_barycentric u_barycentric (
    .clk              (clk),
    .logic_reset      (logic_reset),
    .scan_enable      (scan_enable),
    .start_ready      (start_ready),
    .start            (accept),
    .start_slot       (group_slot),
    .start_x          (group_x),
    .start_y          (group_y),
    .start_bank       (accept_bank),
    .operand_x        (operand_x),
    .operand_y        (operand_y),
    .operand_w        (operand_w),
    .weight_written   (weight_written),
    .written_bank     (written_bank),
    .written_position (written_position),
    .read_bank        (issue_bank),
    .read_position    (issue_position),
    .read_weights     (weights)
  );

  // A group enters the lanes once the weights of one sample are written. Weights arrive
  // one sample every two cycles, and the lanes must not overtake them. With N > 1 they
  // reach a new sample at most every two cycles, so sample 0 suffices. With N = 1 they
  // reach one every 1.5 cycles with two lanes, or every cycle with three, and wait for
  // sample 1 or 2.
  localparam logic [1:0] SINGLE_POSITION = (LANES == 3) ? 2'd2 : ((LANES == 2) ? 2'd1 : 2'd0);

  logic [1:0] needed_position;
  logic       weights_ready;

  assign needed_position = (cfg_attr_count == 4'd1) ? SINGLE_POSITION : 2'd0;
  assign weights_ready = bank_ready[start_bank] |
                         (weight_written & (written_bank == start_bank) & (written_position == needed_position));

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      bank_ready <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (start & (start_bank == 3'(bank))) begin
          bank_ready[bank] <= 1'b0;
        end else if (weight_written & (written_bank == 3'(bank)) & (written_position == needed_position)) begin
          bank_ready[bank] <= 1'b1;
        end
      end
    end
  end

  // sequence the evaluations
  logic       row_released;
  logic [1:0] issue_lane;
  logic [3:0] issue_scalar;
  logic [4:0] issue_row;
  logic       issue_store;
  logic       issue_derivative;
  logic [WORDS-1:0] issue_word;

  aiu_sequencer #(
    .LANES (LANES),
    .ROWS  (ROWS),
    .WORDS (WORDS)
  ) u_sequencer (
    .clk                (clk),
    .logic_reset        (logic_reset),
    .attr_count         (cfg_attr_count),
    .next_valid         (waiting_count != 3'd0),
    .next_cover         (queue[start_pointer].covered),
    .next_bank          (start_bank),
    .next_weights_ready (weights_ready),
    .start              (start),
    .row_released       (row_released),
    .issue              (issue),
    .issue_lane         (issue_lane),
    .issue_scalar       (issue_scalar),
    .issue_position     (issue_position),
    .issue_bank         (issue_bank),
    .issue_last         (issue_last),
    .issue_row          (issue_row),
    .issue_store        (issue_store),
    .issue_derivative   (issue_derivative),
    .issue_word         (issue_word)
  );

  // copy the scalars, one word a cycle, then free the slot
  // A copy runs for max(N, 2) cycles, so the release comes no earlier than the
  // third cycle after acceptance, once the barycentric unit has read x and y.
  logic [1:0][11:0] copy_select;
  logic [3:0]       copy_scalar;
  logic [5:0]       copy_word;
  logic [2:0][31:0] scalars;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      copy_count <= 4'd0;
      copy_word <= 6'd0;
      operand_release <= 1'b0;
    end else begin
      if (accept) begin
        copy_count <= (cfg_attr_count == 4'd1) ? 4'd2 : cfg_attr_count;
      end else if (copy_count != 4'd0) begin
        copy_count <= copy_count - 4'd1;
      end
      if ((copy_count != 4'd0) & (copy_scalar < cfg_attr_count)) begin
        copy_word <= (copy_word == 6'(WORDS - 1)) ? 6'd0 : copy_word + 6'd1;
      end
      operand_release <= copy_count == 4'd1;
    end
  end

  // step a one-hot select through the slot's scalars
  always_ff @(posedge clk) begin
    if (accept) begin
      copy_select <= group_slot ? {12'd1, 12'd0} : {12'd0, 12'd1};
      copy_scalar <= 4'd0;
    end else if (copy_count != 4'd0) begin
      copy_select <= {copy_select[1][10:0], 1'b0, copy_select[0][10:0], 1'b0};
      copy_scalar <= copy_scalar + 4'd1;
    end
  end

  aiu_attribute_buffer #(
    .WORDS (WORDS)
  ) u_attributes (
    .clk          (clk),
    .logic_reset  (logic_reset),
    .scan_enable  (scan_enable),
    .copy         ((copy_count != 4'd0) & (copy_scalar < cfg_attr_count)),
    .copy_word    (copy_word),
    .copy_select  (copy_select),
    .operand_attr (operand_attr),
    .read_word    (issue_word),
    .read_data    (scalars)
  );

  // interpolate in the lanes
  logic [LANES-1:0][31:0] lane_result;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    aiu_lane u_lane (
      .clk         (clk),
      .logic_reset (logic_reset),
      .load        (issue & (issue_lane == 2'(lane))),
      .weights     (weights),
      .scalars     (scalars),
      .result      (lane_result[lane])
    );
  end

  // carry the evaluation tags
  typedef struct packed {
    logic       valid;
    logic [1:0] lane;
    logic [4:0] row;
    logic [1:0] column;
    logic       store;
    logic       derivative;
    logic [2:0] kind;
    logic       last;
  } tag_t;

  tag_t tag [RESULT_STAGE+1];

  assign tag[0] = '{valid: issue, lane: issue_lane, row: issue_row, column: issue_scalar[1:0], store: issue_store,
                    derivative: issue_derivative, kind: {issue_position, issue_scalar[0]}, last: issue_last};

  for (genvar stage = 1; stage <= RESULT_STAGE; stage++) begin : g_tag
    always_ff @(posedge clk) begin
      if (logic_reset) begin
        tag[stage].valid <= 1'b0;
      end else begin
        tag[stage].valid <= tag[stage-1].valid;
      end
      tag[stage].lane <= tag[stage-1].lane;
      tag[stage].row <= tag[stage-1].row;
      tag[stage].column <= tag[stage-1].column;
      tag[stage].store <= tag[stage-1].store;
      tag[stage].derivative <= tag[stage-1].derivative;
      tag[stage].kind <= tag[stage-1].kind;
      tag[stage].last <= tag[stage-1].last;
    end
  end

  // select the finishing lane
  // Lanes finish in distinct cycles, so one bus carries every result.
  tag_t        result_tag;
  logic [31:0] result;

  assign result_tag = tag[RESULT_STAGE];
  always_comb begin
    result = lane_result[0];
    for (int lane = 1; lane < LANES; lane++) begin
      if (result_tag.lane == 2'(lane)) begin
        result = lane_result[lane];
      end
    end
  end

  // store the results
  logic [4:0]       read_row;
  logic [3:0][31:0] read_data;

  aiu_result_store #(
    .ROWS (ROWS)
  ) u_results (
    .clk          (clk),
    .scan_enable  (scan_enable),
    .write_enable (result_tag.valid & result_tag.store),
    .write_row    (result_tag.row),
    .write_column (result_tag.column),
    .write_data   (result),
    .read_row     (read_row),
    .read_data    (read_data)
  );

  // form the LOD of each group
  logic        lod_valid;
  logic [15:0] lod;
  logic [15:0] lod_store [QUEUE];
  logic [QB-1:0] lod_pointer;
  logic [QB:0]   lod_count;
  logic [QB:0]   complete_count;

  aiu_derivative u_derivative (
    .clk           (clk),
    .logic_reset   (logic_reset),
    .single_scalar (cfg_attr_count == 4'd1),
    .sample_valid  (result_tag.valid & result_tag.derivative),
    .sample_kind   (result_tag.kind),
    .sample_value  (result),
    .lod_valid     (lod_valid),
    .lod           (lod)
  );

  always_ff @(posedge clk) begin
    if (lod_valid) begin
      lod_store[lod_pointer] <= lod;
    end
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      lod_pointer <= '0;
      lod_count <= '0;
      complete_count <= '0;
    end else begin
      if (lod_valid) begin
        lod_pointer <= lod_pointer + 1'b1;
      end
      lod_count <= lod_count + (QB+1)'(lod_valid) - (QB+1)'(group_taken);
      complete_count <= complete_count + (QB+1)'(result_tag.valid & result_tag.last) - (QB+1)'(group_taken);
    end
  end

  // send the pixels
  logic output_empty;

  aiu_output_stage #(
    .ROWS (ROWS)
  ) u_output (
    .clk             (clk),
    .port_reset      (port_reset),
    .logic_reset     (logic_reset),
    .attr_count      (cfg_attr_count),
    .group_available ((lod_count != '0) & (complete_count != '0)),
    .group_x         (queue[output_pointer].x),
    .group_y         (queue[output_pointer].y),
    .group_triangle  (queue[output_pointer].triangle),
    .group_cover     (queue[output_pointer].covered),
    .group_lod       (lod_store[output_pointer]),
    .group_taken     (group_taken),
    .read_row        (read_row),
    .read_data       (read_data),
    .row_released    (row_released),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data),
    .out_last        (out_last),
    .empty           (output_empty)
  );

  assign back_idle = (queue_count == '0) & output_empty;

endmodule
