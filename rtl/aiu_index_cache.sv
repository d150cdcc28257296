// Index cache

module aiu_index_cache (
  input  logic                  clk,
  input  logic                  logic_reset,
  input  logic                  scan_enable,
  input  logic                  cfg_apply,
  // quad queue head
  input  logic                  quad_valid,
  input  logic [9:0]            quad_tile_x,
  input  logic [9:0]            quad_tile_y,
  input  logic [7:0]            quad_address,
  input  logic [1:0]            quad_last_group,
  input  logic [3:0][15:0]      quad_triangle,
  input  logic [3:0][3:0]       quad_cover,
  output logic                  quad_pop,
  // index SRAM
  output logic                  index_enable,
  output logic                  index_write_enable,
  output logic [7:0]            index_address,
  output logic [63:0]           index_write_data,
  input  logic [55:0]           index_read_data,
  // pair read
  output logic                  index_request,
  output logic [14:0]           index_request_pair,
  input  logic                  index_request_taken,
  input  logic                  fill_valid,
  input  logic [47:0]           fill_even,
  input  logic [47:0]           fill_odd,
  input  logic                  fill_error,
  // group queue head
  output logic                  group_valid,
  output logic [9:0]            group_tile_x,
  output logic [9:0]            group_tile_y,
  output logic [7:0]            group_quad_address,
  output logic [1:0]            group_number,
  output logic                  group_last,
  output logic [15:0]           group_triangle,
  output logic [3:0]            group_cover,
  output logic [2:0][15:0]      group_vertex,
  input  logic                  group_pop,
  output logic                  idle
);

  typedef enum logic [2:0] {
    READ,
    DATA,
    CHECK,
    WAIT,
    WRITE
  } state_t;

  localparam int WIDTH = 99;

  state_t            state;
  logic [1:0]        group;
  logic [15:0]       triangle;
  logic [255:0]      valid;
  logic              valid_read;
  logic [7:0]        expected_tag;
  logic              last;
  logic [55:0]       word;
  logic [47:0]       held;
  logic              filled;
  logic              error;
  logic              hit;
  logic [47:0]       vertices;
  logic              push;

  logic [WIDTH-1:0]      record;
  logic [1:0][WIDTH-1:0] queue;
  logic                  write_position;
  logic [1:0]            count;

  assign triangle = quad_triangle[group];

  // check the tag, or take the word of a completed fill
  assign hit = filled || (valid_read && word[55:48] == expected_tag);
  assign vertices = filled ? held : word[47:0];
  assign push = state == CHECK && hit && count != 2'd2;
  assign quad_pop = push && last;

  // step through the lookup
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      state <= READ;
      group <= 2'd0;
      filled <= 1'b0;
      index_request <= 1'b0;
    end else begin
      if (index_request_taken)
        index_request <= 1'b0;
      case (state)
        READ: begin
          filled <= 1'b0;
          if (quad_valid)
            state <= DATA;
        end
        DATA: begin
          state <= CHECK;
        end
        CHECK: begin
          if (push) begin
            state <= READ;
            group <= quad_pop ? 2'd0 : group + 2'd1;
          end else if (!hit) begin
            state <= WAIT;
            index_request <= 1'b1;
          end
        end
        WAIT: begin
          if (fill_valid)
            state <= WRITE;
        end
        WRITE: begin
          filled <= 1'b1;
          state <= CHECK;
        end
        default: begin
          state <= READ;
        end
      endcase
    end
  end

  // Take the valid bit, the tag and the last-group flag with the read, so that the check
  // starts from flops.
  always_ff @(posedge clk) begin
    if (state == READ) begin
      valid_read <= valid[triangle[7:0]];
      expected_tag <= triangle[15:8];
      last <= group == quad_last_group;
    end
  end

  // register the word, the missed pair and the fill
  always_ff @(posedge clk) begin
    if (state == DATA)
      word <= index_read_data;
    if (state == CHECK && !hit)
      index_request_pair <= triangle[15:1];
    if (state == WAIT && fill_valid) begin
      held <= triangle[0] ? fill_odd : fill_even;
      error <= fill_error;
    end
  end

  // Write the half that the lookup does not need first, and keep the other in the held
  // register, which then serves both the second write and the lookup.
  assign index_enable = (state == READ && quad_valid) || (state == WAIT && fill_valid)
                        || state == WRITE;
  assign index_write_enable = state == WAIT || state == WRITE;
  assign index_address = {triangle[7:1], triangle[0] ^ (state == WAIT)};
  assign index_write_data = {8'h00, triangle[15:8],
                             state == WAIT ? (triangle[0] ? fill_even : fill_odd) : held};

  // A fill writes the new tag into both words of the pair, so it sets both valid bits when it
  // succeeds and clears both when it fails, which makes the next lookup read the pair again.
  always_ff @(posedge clk) begin
    if (logic_reset || cfg_apply) begin
      valid <= '0;
    end else if (state == WRITE) begin
      valid[{triangle[7:1], 1'b0}] <= !error;
      valid[{triangle[7:1], 1'b1}] <= !error;
    end
  end

  // Keep the group queue as a shift register, so that its head comes straight from flops.
  assign record = {quad_tile_x, quad_tile_y, quad_address, group, last, triangle,
                   quad_cover[group], vertices};
  assign write_position = count[1] || (count[0] && !group_pop);

  for (genvar k = 0; k < 2; k++) begin : g_queue
    logic             entry_clock;
    logic             shift;
    logic [WIDTH-1:0] entry;

    if (k == 0) begin : g_shift
      assign shift = group_pop && count == 2'd2;
    end else begin : g_last
      assign shift = 1'b0;
    end

    aiu_clock_gate u_gate (
      .clk         (clk),
      .enable      (shift || (push && write_position == 1'(k))),
      .scan_enable (scan_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= shift ? queue[1] : record;
    end

    assign queue[k] = entry;
  end

  always_ff @(posedge clk) begin
    if (logic_reset)
      count <= 2'd0;
    else
      count <= count + 2'(push) - 2'(group_pop);
  end

  assign group_valid = count != 2'd0;
  assign {group_tile_x, group_tile_y, group_quad_address, group_number, group_last, group_triangle,
          group_cover, group_vertex} = queue[0];

  assign idle = state == READ && count == 2'd0 && !index_request;

endmodule
