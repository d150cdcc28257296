// Reorder buffer

module aiu_reorder_buffer (
  input  logic        clk,
  input  logic        logic_reset,
  input  logic        scan_enable,
  // gather
  output logic        entry_free_valid,
  output logic [3:0]  entry_free,
  input  logic        reserve,
  input  logic        write_valid,
  input  logic [3:0]  write_entry,
  input  logic [1:0]  write_group,
  input  logic [2:0][5:0] write_slot,
  input  logic [9:0]  write_tile_x,
  input  logic [9:0]  write_tile_y,
  input  logic [7:0]  write_quad_address,
  input  logic [15:0] write_triangle,
  input  logic [3:0]  write_cover,
  input  logic        finalize,
  input  logic [63:0] finalize_mask,
  // fill completion
  input  logic [63:0] fill_mask,
  input  logic [63:0] fill_mask_next,
  // issue
  output logic        issue_push,
  output logic [3:0]  issue_entry,
  output logic        issue,
  // vertex reader
  input  logic [15:0] read_select,
  input  logic [1:0]  read_group,
  input  logic [1:0]  read_vertex,
  output logic [5:0]  read_slot,
  output logic [9:0]  read_tile_x,
  output logic [9:0]  read_tile_y,
  output logic [7:0]  read_quad_address,
  output logic [15:0] read_triangle,
  output logic [3:0]  read_cover,
  input  logic [3:0]  issue_head,
  output logic [1:0]  issue_last_group,
  input  logic        release_entry_valid,
  input  logic [3:0]  release_entry,
  output logic        idle
);

  localparam int WIDTH = 28 + 4 * 38;

  logic [15:0]            busy;
  logic [15:0]            valid;
  logic [15:0]            issued;
  logic [15:0][63:0]      mask;
  logic [15:0][63:0]      mask_next;
  logic [15:0]            clear;
  logic [15:0][15:0]      older;

  logic [15:0]            ready;
  logic [15:0]            select;
  logic [15:0]            free_lowest;

  logic [15:0][WIDTH-1:0] record;
  logic [15:0][1:0]       last_group;
  logic [WIDTH-1:0]       selected;
  logic [15:0]            column;
  logic [3:0][15:0]       read_triangles;
  logic [3:0][3:0]        read_covers;
  logic [3:0][2:0][5:0]   read_slots;

  function automatic logic [3:0] encode(input logic [15:0] onehot);
    logic [3:0]  number;
    logic [15:0] select_bits;
    for (int b = 0; b < 4; b++) begin
      for (int e = 0; e < 16; e++)
        select_bits[e] = onehot[e] && e[b];
      number[b] = |select_bits;
    end
    return number;
  endfunction

  // Wake and select in one cycle from the registered fill: an entry is ready once its mask
  // holds no slot but the one whose fill completes now, and the oldest ready entry is picked
  // through the age matrix. Each mask is reduced a cycle early, against the decoded slot that
  // fill_mask then registers, so the loop starts at the entry's clear bit, which equals
  // (mask & ~fill_mask) == 0 in every cycle.
  always_comb begin
    for (int e = 0; e < 16; e++)
      ready[e] = valid[e] && !issued[e] && clear[e];
  end

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      select[e] = ready[e];
      for (int f = 0; f < 16; f++) begin
        if (f != e && ready[f] && older[f][e])
          select[e] = 1'b0;
      end
    end
  end

  assign issue_push = ready != '0;
  assign issue_entry = encode(select);

  always_ff @(posedge clk) begin
    if (logic_reset)
      issue <= 1'b0;
    else
      issue <= issue_push;
  end

  // update the entry state
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      busy <= '0;
      valid <= '0;
      issued <= '0;
    end else begin
      if (reserve)
        busy[entry_free] <= 1'b1;
      if (finalize)
        valid[write_entry] <= 1'b1;
      issued <= issued | select;
      if (release_entry_valid) begin
        busy[release_entry] <= 1'b0;
        valid[release_entry] <= 1'b0;
        issued[release_entry] <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      if (finalize && write_entry == 4'(e))
        mask_next[e] = finalize_mask;
      else
        mask_next[e] = mask[e] & ~fill_mask;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 16; e++) begin
      mask[e] <= mask_next[e];
      clear[e] <= (mask_next[e] & ~fill_mask_next) == '0;
    end
  end

  // make the finalized entry the youngest
  always_ff @(posedge clk) begin
    if (finalize) begin
      for (int f = 0; f < 16; f++) begin
        if (f != 32'(write_entry)) begin
          older[f][write_entry] <= 1'b1;
          older[write_entry][f] <= 1'b0;
        end
      end
    end
  end

  // pick a free entry
  always_comb begin
    free_lowest = ~busy & ~(~busy - 16'd1);
  end

  assign entry_free_valid = busy != '1;
  assign entry_free = encode(free_lowest);

  // Hold the payload, clock gated by entry and by group, so that no field needs a load
  // multiplexer.
  for (genvar e = 0; e < 16; e++) begin : g_entry
    logic       entry_clock;
    logic [9:0] entry_tile_x;
    logic [9:0] entry_tile_y;
    logic [7:0] entry_quad_address;
    logic [1:0] entry_last_group;

    aiu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid && write_entry == 4'(e)),
      .scan_enable (scan_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_tile_x <= write_tile_x;
      entry_tile_y <= write_tile_y;
      entry_quad_address <= write_quad_address;
      entry_last_group <= write_group;
    end

    assign record[e][WIDTH-1 -: 28] = {entry_tile_x, entry_tile_y, entry_quad_address};
    assign last_group[e] = entry_last_group;

    for (genvar g = 0; g < 4; g++) begin : g_group
      logic           group_clock;
      logic [15:0]    group_triangle;
      logic [3:0]     group_coverage;
      logic [2:0][5:0] group_slot;

      aiu_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_valid && write_entry == 4'(e) && write_group == 2'(g)),
        .scan_enable (scan_enable),
        .gated_clk   (group_clock)
      );

      always_ff @(posedge group_clock) begin
        group_triangle <= write_triangle;
        group_coverage <= write_cover;
        group_slot <= write_slot;
      end

      assign record[e][38*g +: 38] = {group_triangle, group_coverage, group_slot};
    end
  end

  // Read the entry with a one-hot select, as a wide AND-OR, so that the select drives no
  // multiplexer tree. Then pick the group and the vertex.
  always_comb begin
    for (int b = 0; b < WIDTH; b++) begin
      for (int e = 0; e < 16; e++)
        column[e] = record[e][b];
      selected[b] = |(column & read_select);
    end
  end

  assign {read_tile_x, read_tile_y, read_quad_address} = selected[WIDTH-1 -: 28];

  for (genvar g = 0; g < 4; g++) begin : g_read
    assign {read_triangles[g], read_covers[g], read_slots[g]} = selected[38*g +: 38];
  end

  assign read_triangle = read_triangles[read_group];
  assign read_cover = read_covers[read_group];
  assign read_slot = read_slots[read_group][read_vertex];
  assign issue_last_group = last_group[issue_head];

  assign idle = busy == '0;

endmodule
