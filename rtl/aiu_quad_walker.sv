// Quad walker

module aiu_quad_walker (
  input  logic                  clk,
  input  logic                  logic_reset,
  input  logic                  scan_enable,
  // tile store
  input  logic                  walk_available,
  input  logic                  walk_buffer,
  input  logic [1:0][9:0]       tile_x,
  input  logic [1:0][9:0]       tile_y,
  output logic                  walk_read,
  output logic [7:0]            walk_address,
  output logic                  walk_release,
  input  logic [63:0]           walk_data,
  // quad queue head
  output logic                  quad_valid,
  output logic [9:0]            quad_tile_x,
  output logic [9:0]            quad_tile_y,
  output logic [7:0]            quad_address,
  output logic [1:0]            quad_last_group,
  output logic [3:0][15:0]      quad_triangle,
  output logic [3:0][3:0]       quad_cover,
  input  logic                  quad_pop,
  output logic                  idle
);

  localparam int DEPTH = 3;
  localparam int WIDTH = 110;

  logic [7:0]                  next_address;
  logic [1:0]                  credits;
  logic                        read_valid;
  logic [7:0]                  read_address;
  logic                        read_buffer;
  logic                        raw_valid;
  logic [7:0]                  raw_address;
  logic                        raw_buffer;
  logic [3:0][15:0]            raw;

  logic [3:0]                  covered;
  logic [3:0][3:0]             same;
  logic [3:0]                  first;
  logic [3:0][1:0]             rank;
  logic [3:0][15:0]            group_triangle;
  logic [3:0][3:0]             group_cover;
  logic [1:0]                  last_group;
  logic                        push;
  logic                        skip;

  logic [WIDTH-1:0]            record;
  logic [DEPTH-1:0][WIDTH-1:0] queue;
  logic [1:0]                  write_position;
  logic [1:0]                  count;

  // issue reads while the queue has room for them
  assign walk_read = walk_available && credits != 2'd0;
  assign walk_address = next_address;
  assign walk_release = walk_read && next_address == 8'd255;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      next_address <= 8'd0;
      credits <= 2'(DEPTH);
      read_valid <= 1'b0;
      raw_valid <= 1'b0;
    end else begin
      if (walk_read)
        next_address <= next_address + 8'd1;
      credits <= credits - 2'(walk_read) + 2'(skip) + 2'(quad_pop);
      read_valid <= walk_read;
      raw_valid <= read_valid;
    end
  end

  // track the quad through the SRAM read
  always_ff @(posedge clk) begin
    read_address <= next_address;
    read_buffer <= walk_buffer;
    raw_address <= read_address;
    raw_buffer <= read_buffer;
  end

  // register the SRAM word in the cycle after the read
  always_ff @(posedge clk) begin
    if (read_valid)
      raw <= walk_data;
  end

  // compare the four sample IDs
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      covered[i] = raw[i] != 16'hFFFF;
      for (int j = 0; j < 4; j++)
        same[i][j] = j > i && raw[i] == raw[j];
    end
  end

  // mark first appearances in sample order
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      first[i] = covered[i];
      for (int j = 0; j < i; j++) begin
        if (same[j][i])
          first[i] = 1'b0;
      end
    end
  end

  // rank each first appearance
  assign rank[0] = 2'd0;
  assign rank[1] = 2'(first[0]);
  assign rank[2] = 2'(first[0]) + 2'(first[1]);
  assign rank[3] = 2'(first[0]) + 2'(first[1]) + 2'(first[2]);

  // compact the groups
  always_comb begin
    group_triangle = '0;
    group_cover = '0;
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 4; i++) begin
        if (first[i] && rank[i] == 2'(k)) begin
          group_triangle[k] = group_triangle[k] | raw[i];
          group_cover[k] = group_cover[k] | same[i] | 4'(1 << i);
        end
      end
    end
  end

  assign last_group = rank[3] + 2'(first[3]) - 2'd1;
  assign push = raw_valid && first != 4'b0000;
  assign skip = raw_valid && first == 4'b0000;

  // Keep the quad queue as a shift register, so that its head comes straight from flops. Each
  // place is clock gated and loads when it takes a new quad or the quad above it.
  assign record = {tile_x[raw_buffer], tile_y[raw_buffer], raw_address, last_group, group_triangle,
                   group_cover};
  assign write_position = count - 2'(quad_pop);

  for (genvar k = 0; k < DEPTH; k++) begin : g_queue
    logic             entry_clock;
    logic             shift;
    logic [WIDTH-1:0] entry;

    if (k < DEPTH - 1) begin : g_shift
      assign shift = quad_pop && count > 2'(k + 1);
    end else begin : g_last
      assign shift = 1'b0;
    end

    aiu_clock_gate u_gate (
      .clk         (clk),
      .enable      (shift || (push && write_position == 2'(k))),
      .scan_enable (scan_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= shift ? queue[(k + 1) % DEPTH] : record;
    end

    assign queue[k] = entry;
  end

  always_ff @(posedge clk) begin
    if (logic_reset)
      count <= 2'd0;
    else
      count <= count + 2'(push) - 2'(quad_pop);
  end

  assign quad_valid = count != 2'd0;
  assign {quad_tile_x, quad_tile_y, quad_address, quad_last_group, quad_triangle, quad_cover} =
         queue[0];

  assign idle = !read_valid && !raw_valid && count == 2'd0;

endmodule
