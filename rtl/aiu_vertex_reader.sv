// Vertex reader

module aiu_vertex_reader (
  input  logic                 clk,
  input  logic                 logic_reset,
  input  logic                 scan_enable,
  // issue queue
  input  logic                 issue_valid,
  input  logic [3:0]           issue_entry,
  output logic                 issue_pop,
  // reorder entry
  output logic [15:0]          read_select,
  output logic [1:0]           read_group,
  output logic [1:0]           read_vertex,
  input  logic [5:0]           read_slot,
  input  logic [9:0]           read_tile_x,
  input  logic [9:0]           read_tile_y,
  input  logic [7:0]           read_quad_address,
  input  logic [15:0]          read_triangle,
  input  logic [3:0]           read_cover,
  input  logic [1:0]           issue_last_group,
  output logic                 release_entry_valid,
  output logic [3:0]           release_entry,
  // vertex SRAMs
  input  logic                 write_busy,
  output logic                 read_enable,
  output logic [1:0][2:0]      load,
  // back end
  output logic                 group_valid,
  input  logic                 group_ready,
  output logic                 group_slot,
  output logic [15:0]          group_x,
  output logic [15:0]          group_y,
  output logic [15:0]          group_triangle,
  output logic [3:0]           group_cover,
  input  logic                 operand_release,
  // pins
  output logic [63:0]          unpin,
  output logic                 idle
);

  logic              busy;
  logic [3:0]        entry;
  logic [15:0]       entry_select;
  logic [1:0]        last_group;
  logic [1:0]        group;
  logic [1:0]        vertex;
  logic              target_slot;
  logic [1:0]        slot_used;
  logic [1:0]        header_valid;
  logic              offer;
  logic              release_pointer;
  logic              load_valid;
  logic              load_slot;
  logic [1:0]        load_vertex;
  logic [5:0]        load_number;
  logic              load_last;
  logic [63:0]       unpin_mask;
  logic              unpin_apply;

  logic [1:0][9:0]   header_tile_x;
  logic [1:0][9:0]   header_tile_y;
  logic [1:0][7:0]   header_quad_address;
  logic [1:0][15:0]  header_triangle;
  logic [1:0][3:0]   header_cover;

  logic              read;
  logic              quad_done;
  logic              take;
  logic [63:0]       load_decode;

  // decode a slot number through two 3-bit predecoders
  function automatic logic [63:0] decode(input logic enable, input logic [5:0] number);
    logic [7:0]  low;
    logic [7:0]  high;
    logic [63:0] onehot;
    for (int i = 0; i < 8; i++) begin
      low[i] = number[2:0] == 3'(i);
      high[i] = enable && number[5:3] == 3'(i);
    end
    for (int s = 0; s < 64; s++)
      onehot[s] = high[s / 8] && low[s % 8];
    return onehot;
  endfunction

  // read one vertex a cycle into the next operand slot
  assign read = busy && (vertex != 2'd0 || !slot_used[target_slot]) && !write_busy;
  assign quad_done = read && vertex == 2'd2 && group == last_group;
  // take the next entry only once the reader is free, which keeps the fill write out of the
  // issue-queue pop and the entry select
  assign issue_pop = issue_valid && !busy;
  assign read_enable = read;

  assign read_select = entry_select;
  assign read_group = group;
  assign read_vertex = vertex;

  // free the entry after its last read
  assign release_entry_valid = quad_done;
  assign release_entry = entry;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      busy <= 1'b0;
      group <= 2'd0;
      vertex <= 2'd0;
      target_slot <= 1'b0;
    end else begin
      if (read) begin
        vertex <= vertex == 2'd2 ? 2'd0 : vertex + 2'd1;
        if (vertex == 2'd2) begin
          target_slot <= !target_slot;
          group <= quad_done ? 2'd0 : group + 2'd1;
        end
      end
      if (issue_pop)
        busy <= 1'b1;
      else if (quad_done)
        busy <= 1'b0;
    end
  end

  // take the entry's group count with the entry
  always_ff @(posedge clk) begin
    if (issue_pop) begin
      entry <= issue_entry;
      entry_select <= 16'(1) << issue_entry;
      last_group <= issue_last_group;
    end
  end

  // take the header with the first vertex, clock gated by slot
  for (genvar k = 0; k < 2; k++) begin : g_header
    logic        header_clock;
    logic [9:0]  slot_tile_x;
    logic [9:0]  slot_tile_y;
    logic [7:0]  slot_quad_address;
    logic [15:0] slot_triangle;
    logic [3:0]  slot_cover;

    aiu_clock_gate u_gate (
      .clk         (clk),
      .enable      (read && vertex == 2'd0 && target_slot == 1'(k)),
      .scan_enable (scan_enable),
      .gated_clk   (header_clock)
    );

    always_ff @(posedge header_clock) begin
      slot_tile_x <= read_tile_x;
      slot_tile_y <= read_tile_y;
      slot_quad_address <= read_quad_address;
      slot_triangle <= read_triangle;
      slot_cover <= read_cover;
    end

    assign header_tile_x[k] = slot_tile_x;
    assign header_tile_y[k] = slot_tile_y;
    assign header_quad_address[k] = slot_quad_address;
    assign header_triangle[k] = slot_triangle;
    assign header_cover[k] = slot_cover;
  end

  // load the operands in the cycle after the read
  always_ff @(posedge clk) begin
    if (logic_reset)
      load_valid <= 1'b0;
    else
      load_valid <= read;
  end

  always_ff @(posedge clk) begin
    load_slot <= target_slot;
    load_vertex <= vertex;
    load_number <= read_slot;
    load_last <= quad_done;
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int j = 0; j < 3; j++)
        load[k][j] = load_valid && load_slot == 1'(k) && load_vertex == 2'(j);
    end
  end

  // track the operand slots
  assign take = group_valid && group_ready;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      slot_used <= 2'b00;
      header_valid <= 2'b00;
      offer <= 1'b0;
      release_pointer <= 1'b0;
    end else begin
      if (read && vertex == 2'd0)
        slot_used[target_slot] <= 1'b1;
      if (operand_release) begin
        slot_used[release_pointer] <= 1'b0;
        release_pointer <= !release_pointer;
      end
      if (load_valid && load_vertex == 2'd2)
        header_valid[load_slot] <= 1'b1;
      if (take) begin
        header_valid[offer] <= 1'b0;
        offer <= !offer;
      end
    end
  end

  // offer the headers in slot order
  assign group_valid = header_valid[offer];
  assign group_slot = offer;
  assign group_x = {1'b0, header_tile_x[offer], header_quad_address[offer][3:0], 1'b0};
  assign group_y = {1'b0, header_tile_y[offer], header_quad_address[offer][7:4], 1'b0};
  assign group_triangle = header_triangle[offer];
  assign group_cover = header_cover[offer];

  // unpin the quad's slots once, two cycles after its last read
  assign load_decode = decode(load_valid, load_number);

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      unpin_mask <= '0;
      unpin_apply <= 1'b0;
    end else begin
      unpin_mask <= (unpin_apply ? '0 : unpin_mask) | load_decode;
      unpin_apply <= load_valid && load_last;
    end
  end

  assign unpin = unpin_apply ? unpin_mask : '0;

  assign idle = !busy && slot_used == 2'b00 && !load_valid && !unpin_apply;

endmodule
