// Tile store control

module aiu_tile_store (
  input  logic             clk,
  input  logic             port_reset,
  input  logic             logic_reset,
  // rasterizer
  input  logic             rast_valid,
  output logic             rast_ready,
  input  logic             rast_first,
  input  logic [63:0]      rast_quad,
  input  logic [9:0]       rast_tile_x,
  input  logic [9:0]       rast_tile_y,
  // configuration
  input  logic             cfg_valid,
  input  logic             cfg_waiting,
  // walker
  output logic             walk_available,
  output logic             walk_buffer,
  output logic [1:0][9:0]  tile_x,
  output logic [1:0][9:0]  tile_y,
  input  logic             walk_read,
  input  logic [7:0]       walk_address,
  input  logic             walk_release,
  output logic [63:0]      walk_data,
  output logic             idle,
  // SRAMs
  output logic             tile0_enable,
  output logic             tile0_write_enable,
  output logic [7:0]       tile0_address,
  output logic [63:0]      tile0_write_data,
  input  logic [63:0]      tile0_read_data,
  output logic             tile1_enable,
  output logic             tile1_write_enable,
  output logic [7:0]       tile1_address,
  output logic [63:0]      tile1_write_data,
  input  logic [63:0]      tile1_read_data
);

  logic        in_valid;
  logic        in_first;
  logic [63:0] in_quad;
  logic [9:0]  in_tile_x;
  logic [9:0]  in_tile_y;

  logic        filling;
  logic        fill_buffer;
  logic [7:0]  fill_count;
  logic [1:0]  full;
  logic        read_buffer;

  logic        start_tile;
  logic        write_quad;
  logic        write_buffer;
  logic [7:0]  write_address;
  logic        complete;
  logic        open_after;
  logic [7:0]  count_after;
  logic        start_if_none;
  logic        start_if_transfer;
  logic        need_start;
  logic        next_free;
  logic        ready_next;

  // register the rasterizer port
  always_ff @(posedge clk) begin
    if (logic_reset)
      in_valid <= 1'b0;
    else
      in_valid <= rast_valid && rast_ready;
  end

  always_ff @(posedge clk) begin
    in_first <= rast_first;
    in_quad <= rast_quad;
    in_tile_x <= rast_tile_x;
    in_tile_y <= rast_tile_y;
  end

  // decode the registered transfer
  assign start_tile = in_valid && in_first && !filling;
  assign write_quad = in_valid && (filling || in_first);
  assign write_buffer = start_tile ? !fill_buffer : fill_buffer;
  assign write_address = in_first ? 8'd0 : fill_count;
  assign complete = in_valid && filling && !in_first && fill_count == 8'd255;

  // track the fill and walk buffers
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      filling <= 1'b0;
      fill_buffer <= 1'b1;
      fill_count <= 8'd0;
      full <= 2'b00;
      walk_buffer <= 1'b0;
    end else begin
      if (write_quad) begin
        filling <= !complete;
        fill_count <= write_address + 8'd1;
      end
      if (start_tile)
        fill_buffer <= !fill_buffer;
      if (complete)
        full[fill_buffer] <= 1'b1;
      if (walk_release) begin
        full[walk_buffer] <= 1'b0;
        walk_buffer <= !walk_buffer;
      end
    end
  end

  // capture the tile origin
  always_ff @(posedge clk) begin
    if (write_quad && in_first) begin
      tile_x[write_buffer] <= in_tile_x;
      tile_y[write_buffer] <= in_tile_y;
    end
  end

  // Ready is registered, so ready_next decides whether a transfer can land on the next edge.
  // The start is exact: it follows from the quad in the port register and from the transfer on
  // this edge, which completes the tile when it is the 256th quad. Taking the transfer from the
  // port keeps rast_ready from falling inside a tile, where a rasterizer that lowers rast_valid
  // between offers could otherwise never be served while a copy waits.
  assign open_after = write_quad ? !complete : filling;
  assign count_after = write_quad ? write_address + 8'd1 : fill_count;
  assign start_if_none = !open_after;
  assign start_if_transfer = !rast_first && (!open_after || count_after == 8'd255);
  assign need_start = rast_valid && rast_ready ? start_if_transfer : start_if_none;
  assign next_free = !full[!fill_buffer];
  assign ready_next = !logic_reset && cfg_valid && (!need_start || (next_free && !cfg_waiting));

  always_ff @(posedge clk) begin
    if (port_reset)
      rast_ready <= 1'b0;
    else
      rast_ready <= ready_next;
  end

  // serve the walker
  assign walk_available = full[walk_buffer];

  always_ff @(posedge clk) begin
    if (walk_read)
      read_buffer <= walk_buffer;
  end

  assign walk_data = read_buffer ? tile1_read_data : tile0_read_data;

  // share each SRAM between fill and walk
  assign tile0_write_enable = write_quad && !write_buffer;
  assign tile0_enable = tile0_write_enable || (walk_read && !walk_buffer);
  assign tile0_address = tile0_write_enable ? write_address : walk_address;
  assign tile0_write_data = in_quad;

  assign tile1_write_enable = write_quad && write_buffer;
  assign tile1_enable = tile1_write_enable || (walk_read && walk_buffer);
  assign tile1_address = tile1_write_enable ? write_address : walk_address;
  assign tile1_write_data = in_quad;

  assign idle = !in_valid && !filling && full == 2'b00;

endmodule
