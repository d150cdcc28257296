// Barycentric unit

module aiu_barycentric (
  input  logic                  clk,
  input  logic                  logic_reset,
  input  logic                  scan_enable,
  // group start
  output logic                  start_ready,
  input  logic                  start,
  input  logic                  start_slot,
  input  logic [15:0]           start_x,
  input  logic [15:0]           start_y,
  input  logic [2:0]            start_bank,
  // operand slots
  input  logic [1:0][2:0][23:0] operand_x,
  input  logic [1:0][2:0][23:0] operand_y,
  input  logic [1:0][2:0][31:0] operand_w,
  // weight banks
  output logic                  weight_written,
  output logic [2:0]            written_bank,
  output logic [1:0]            written_position,
  input  logic [2:0]            read_bank,
  input  logic [1:0]            read_position,
  output logic [2:0][31:0]      read_weights
);

  // A group starts on an even cycle at most every eight cycles. Its positions then
  // leave the setup one every two cycles, so g multiplications fall on odd cycles,
  // b multiplications on even cycles, and the two additions of s alternate too.
  // The unit reads the operand slot's x and y in the start cycle and the two after
  // it, and copies 1/w at the start, so the slot may be refilled from the fourth
  // cycle on. Six weight banks let six groups hold their weights at once.
  localparam int BANKS = 6;

  // position tag stages
  localparam int STAGE_MULTIPLY = 3;
  localparam int STAGE_WRITE_G = 7;
  localparam int STAGE_SECOND_ADD = 12;
  localparam int STAGE_READ_G = 23;
  localparam int STAGE_MULTIPLY_B = 24;
  localparam int STAGE_WRITE_B = 28;

  // space the starts
  logic       even_cycle;
  logic [2:0] busy_count;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      even_cycle <= 1'b1;
      busy_count <= 3'd0;
    end else begin
      even_cycle <= ~even_cycle;
      if (start) begin
        busy_count <= 3'd7;
      end else if (busy_count != 3'd0) begin
        busy_count <= busy_count - 3'd1;
      end
    end
  end

  assign start_ready = even_cycle & (busy_count == 3'd0);

  // hold the group header
  logic        header_slot;
  logic [15:0] header_x;
  logic [15:0] header_y;
  logic [2:0]  header_bank;
  logic        setup_active;
  logic [1:0]  setup_edge;

  always_ff @(posedge clk) begin
    if (start) begin
      header_slot <= start_slot;
      header_x <= start_x;
      header_y <= start_y;
      header_bank <= start_bank;
    end
  end

  // Copy 1/w at the start, into the two copies in turn. A group reads its copy up to
  // 15 cycles after its start; the next start but one comes at least 16 cycles after
  // it and overwrites the copy at the end of that cycle.
  logic                  header_copy;
  logic                  next_copy;
  logic [1:0][2:0][31:0] w_copy;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      next_copy <= 1'b0;
    end else if (start) begin
      next_copy <= ~next_copy;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      header_copy <= next_copy;
    end
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_w_copy
    logic w_clock;

    aiu_clock_gate u_gate (
      .clk         (clk),
      .enable      (start & (next_copy == 1'(copy))),
      .scan_enable (scan_enable),
      .gated_clk   (w_clock)
    );

    always_ff @(posedge w_clock) begin
      w_copy[copy] <= operand_w[start_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      setup_active <= 1'b0;
      setup_edge <= 2'd0;
    end else if (start) begin
      setup_active <= 1'b1;
      setup_edge <= 2'd1;
    end else if (setup_active) begin
      setup_active <= setup_edge != 2'd2;
      setup_edge <= setup_edge + 2'd1;
    end
  end

  // Edge 0 is formed straight from the start inputs for both slots, while edges 1 and
  // 2 come from the held header. The slot and start then only select between finished
  // differences, which keeps their fan-out off the subtractors.
  logic [1:0][24:0] start_span_x;
  logic [1:0][24:0] start_span_y;
  logic [1:0][25:0] start_offset_x;
  logic [1:0][25:0] start_offset_y;
  logic [24:0]      held_span_x;
  logic [24:0]      held_span_y;
  logic [25:0]      held_offset_x;
  logic [25:0]      held_offset_y;

  for (genvar slot = 0; slot < 2; slot++) begin : g_start
    aiu_edge_setup u_start_setup (
      .pixel_x  (start_x),
      .pixel_y  (start_y),
      .first_x  (operand_x[slot][1]),
      .first_y  (operand_y[slot][1]),
      .second_x (operand_x[slot][2]),
      .second_y (operand_y[slot][2]),
      .span_x   (start_span_x[slot]),
      .span_y   (start_span_y[slot]),
      .offset_x (start_offset_x[slot]),
      .offset_y (start_offset_y[slot])
    );
  end

  // select E(v2, v0) or E(v0, v1)
  logic [23:0] held_first_x;
  logic [23:0] held_first_y;
  logic [23:0] held_second_x;
  logic [23:0] held_second_y;

  assign held_first_x = (setup_edge == 2'd1) ? operand_x[header_slot][2] : operand_x[header_slot][0];
  assign held_first_y = (setup_edge == 2'd1) ? operand_y[header_slot][2] : operand_y[header_slot][0];
  assign held_second_x = (setup_edge == 2'd1) ? operand_x[header_slot][0] : operand_x[header_slot][1];
  assign held_second_y = (setup_edge == 2'd1) ? operand_y[header_slot][0] : operand_y[header_slot][1];

  aiu_edge_setup u_held_setup (
    .pixel_x  (header_x),
    .pixel_y  (header_y),
    .first_x  (held_first_x),
    .first_y  (held_first_y),
    .second_x (held_second_x),
    .second_y (held_second_y),
    .span_x   (held_span_x),
    .span_y   (held_span_y),
    .offset_x (held_offset_x),
    .offset_y (held_offset_y)
  );

  // register the differences
  logic        setup_valid;
  logic [1:0]  setup_index;
  logic [24:0] setup_span_x;
  logic [24:0] setup_span_y;
  logic [25:0] setup_offset_x;
  logic [25:0] setup_offset_y;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      setup_valid <= 1'b0;
    end else begin
      setup_valid <= start | setup_active;
    end
  end

  always_ff @(posedge clk) begin
    setup_index <= start ? 2'd0 : setup_edge;
    setup_span_x <= start ? start_span_x[start_slot] : held_span_x;
    setup_span_y <= start ? start_span_y[start_slot] : held_span_y;
    setup_offset_x <= start ? start_offset_x[start_slot] : held_offset_x;
    setup_offset_y <= start ? start_offset_y[start_slot] : held_offset_y;
  end

  // multiply out the edge function
  logic [25:0]      edge_low;
  logic             edge_carry;
  logic [1:0][24:0] edge_high;

  aiu_edge_product u_edge_product (
    .clk       (clk),
    .a         (setup_span_x),
    .b         (setup_offset_y),
    .c         (setup_span_y),
    .d         (setup_offset_x),
    .low_sum   (edge_low),
    .low_carry (edge_carry),
    .high_sums (edge_high)
  );

  // carry the edge index and steps
  logic [1:0]       edge_valid_pipe;
  logic [1:0][1:0]  edge_index_pipe;
  logic [1:0][24:0] span_x_pipe;
  logic [1:0][24:0] span_y_pipe;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      edge_valid_pipe <= '0;
    end else begin
      edge_valid_pipe <= {edge_valid_pipe[0], setup_valid};
    end
  end

  always_ff @(posedge clk) begin
    edge_index_pipe <= {edge_index_pipe[0], setup_index};
    span_x_pipe <= {span_x_pipe[0], setup_span_x};
    span_y_pipe <= {span_y_pipe[0], setup_span_y};
  end

  // resolve each edge
  logic [50:0]      edge_sum;
  logic [2:0][50:0] edge_base;
  logic [2:0][24:0] edge_step_x;
  logic [2:0][24:0] edge_step_y;

  assign edge_sum = {edge_high[0] + edge_high[1] + {24'd0, edge_carry}, edge_low};

  for (genvar vertex = 0; vertex < 3; vertex++) begin : g_edge
    always_ff @(posedge clk) begin
      if (edge_valid_pipe[1] & (edge_index_pipe[1] == 2'(vertex))) begin
        edge_base[vertex] <= edge_sum;
        edge_step_x[vertex] <= span_y_pipe[1];
        edge_step_y[vertex] <= span_x_pipe[1];
      end
    end
  end

  // time the four positions of a group
  logic [11:0] start_delay;
  logic        position_valid;
  logic [1:0]  position;
  logic        position_copy;
  logic [2:0]  position_bank;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      start_delay <= '0;
    end else begin
      start_delay <= {start_delay[10:0], start};
    end
  end

  always_ff @(posedge clk) begin
    if (start_delay[4]) begin
      position_copy <= header_copy;
      position_bank <= header_bank;
    end
  end

  assign position_valid = start_delay[5] | start_delay[7] | start_delay[9] | start_delay[11];
  assign position = {start_delay[9] | start_delay[11], start_delay[7] | start_delay[11]};

  // Load the step to the next position one cycle ahead: +0 for (0,0), +x for (1,0),
  // +y for (0,1) and +x+y for (1,1), with x = -(by - ay)*256 and y = (bx - ax)*256.
  logic [2:0][50:0] position_step;
  logic [2:0][50:0] position_value;

  for (genvar vertex = 0; vertex < 3; vertex++) begin : g_position
    logic [25:0] diagonal;

    assign diagonal = {edge_step_y[vertex][24], edge_step_y[vertex]} - {edge_step_x[vertex][24], edge_step_x[vertex]};

    always_ff @(posedge clk) begin
      if (start_delay[3]) begin
        position_step[vertex] <= '0;
      end else if (start_delay[5]) begin
        position_step[vertex] <= -{{18{edge_step_x[vertex][24]}}, edge_step_x[vertex], 8'd0};
      end else if (start_delay[7]) begin
        position_step[vertex] <= {{18{edge_step_y[vertex][24]}}, edge_step_y[vertex], 8'd0};
      end else if (start_delay[9]) begin
        position_step[vertex] <= {{17{diagonal[25]}}, diagonal, 8'd0};
      end
    end

    // Edge 2 at sample (0,0) bypasses its register, as it resolves just before the conversion.
    if (vertex == 2) begin : g_bypass
      always_ff @(posedge clk) begin
        position_value[vertex] <= start_delay[4] ? edge_sum : edge_base[vertex] + position_step[vertex];
      end
    end else begin : g_step
      always_ff @(posedge clk) begin
        position_value[vertex] <= edge_base[vertex] + position_step[vertex];
      end
    end
  end

  // position tags
  typedef struct packed {
    logic       valid;
    logic       copy;
    logic [2:0] bank;
    logic [1:0] position;
  } tag_t;

  tag_t tag [STAGE_WRITE_B+1];

  assign tag[0] = '{valid: position_valid, copy: position_copy, bank: position_bank, position: position};

  for (genvar stage = 1; stage <= STAGE_WRITE_B; stage++) begin : g_tag
    always_ff @(posedge clk) begin
      if (logic_reset) begin
        tag[stage].valid <= 1'b0;
      end else begin
        tag[stage].valid <= tag[stage-1].valid;
      end
      tag[stage].copy <= tag[stage-1].copy;
      tag[stage].bank <= tag[stage-1].bank;
      tag[stage].position <= tag[stage-1].position;
    end
  end

  // convert, then form g and b
  logic [2:0][31:0] converted;
  logic [2:0][31:0] weight_product;
  logic [2:0][31:0] stored_g;
  logic [31:0]      reciprocal;

  for (genvar vertex = 0; vertex < 3; vertex++) begin : g_vertex
    logic [31:0] multiply_a;
    logic [31:0] multiply_b;

    aiu_int_to_fp u_convert (
      .clk    (clk),
      .value  (position_value[vertex]),
      .result (converted[vertex])
    );

    assign multiply_a = tag[STAGE_MULTIPLY_B].valid ? stored_g[vertex] : converted[vertex];
    assign multiply_b = tag[STAGE_MULTIPLY_B].valid ? reciprocal : w_copy[tag[STAGE_MULTIPLY].copy][vertex];

    aiu_fp_mul u_multiply (
      .clk     (clk),
      .a       (multiply_a),
      .b       (multiply_b),
      .product (weight_product[vertex])
    );
  end

  // sum g on one adder
  // The second addition is held one cycle, so that it falls on an even cycle.
  logic [4:0][31:0] delayed_g2;
  logic [31:0]      first_sum;
  logic [31:0]      adder_a;
  logic [31:0]      adder_b;
  logic [31:0]      adder_sum;

  always_ff @(posedge clk) begin
    delayed_g2 <= {delayed_g2[3:0], weight_product[2]};
    first_sum <= adder_sum;
  end

  assign adder_a = tag[STAGE_SECOND_ADD].valid ? first_sum : weight_product[0];
  assign adder_b = tag[STAGE_SECOND_ADD].valid ? delayed_g2[4] : weight_product[1];

  aiu_fp_add u_add (
    .clk (clk),
    .a   (adder_a),
    .b   (adder_b),
    .sum (adder_sum)
  );

  aiu_fp_recip u_recip (
    .clk    (clk),
    .a      (adder_sum),
    .result (reciprocal)
  );

  // store g, then b
  logic [31:0] bank_word [BANKS][4][3];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar sample = 0; sample < 4; sample++) begin : g_position
      logic write_g;
      logic write_b;
      logic gated_clk;

      assign write_g = tag[STAGE_WRITE_G].valid & (tag[STAGE_WRITE_G].bank == 3'(bank)) &
                       (tag[STAGE_WRITE_G].position == 2'(sample));
      assign write_b = tag[STAGE_WRITE_B].valid & (tag[STAGE_WRITE_B].bank == 3'(bank)) &
                       (tag[STAGE_WRITE_B].position == 2'(sample));

      aiu_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_g | write_b),
        .scan_enable (scan_enable),
        .gated_clk   (gated_clk)
      );

      for (genvar vertex = 0; vertex < 3; vertex++) begin : g_word
        logic [31:0] word;

        always_ff @(posedge gated_clk) begin
          word <= weight_product[vertex];
        end

        assign bank_word[bank][sample][vertex] = word;
      end
    end
  end

  // read g back for the b multiplication
  for (genvar vertex = 0; vertex < 3; vertex++) begin : g_read
    always_ff @(posedge clk) begin
      stored_g[vertex] <= bank_word[tag[STAGE_READ_G].bank][tag[STAGE_READ_G].position][vertex];
    end

    assign read_weights[vertex] = bank_word[read_bank][read_position][vertex];
  end

  assign weight_written = tag[STAGE_WRITE_B].valid;
  assign written_bank = tag[STAGE_WRITE_B].bank;
  assign written_position = tag[STAGE_WRITE_B].position;

endmodule
