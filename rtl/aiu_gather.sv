// Gather

module aiu_gather (
  input  logic             clk,
  input  logic             logic_reset,
  // group queue head
  input  logic             group_valid,
  input  logic [9:0]       group_tile_x,
  input  logic [9:0]       group_tile_y,
  input  logic [7:0]       group_quad_address,
  input  logic [1:0]       group_number,
  input  logic             group_last,
  input  logic [15:0]      group_triangle,
  input  logic [3:0]       group_cover,
  input  logic [2:0][15:0] group_vertex,
  output logic             group_pop,
  // vertex tags
  output logic [15:0]      lookup_index,
  input  logic [63:0]      match,
  input  logic [63:0]      pending,
  input  logic             victim_valid,
  input  logic [5:0]       victim_slot,
  output logic             allocate,
  output logic [15:0]      allocate_index,
  output logic [63:0]      pin_increment,
  // vertex reads
  input  logic             request_full,
  // reorder entry
  input  logic             entry_free_valid,
  input  logic [3:0]       entry_free,
  output logic             reserve,
  output logic             write_valid,
  output logic [3:0]       write_entry,
  output logic [1:0]       write_group,
  output logic [2:0][5:0]  write_slot,
  output logic [9:0]       write_tile_x,
  output logic [9:0]       write_tile_y,
  output logic [7:0]       write_quad_address,
  output logic [15:0]      write_triangle,
  output logic [3:0]       write_cover,
  output logic             finalize,
  output logic [63:0]      finalize_mask,
  // fill completion
  input  logic [63:0]      fill_mask,
  output logic             idle
);

  logic [1:0]      vertex;
  logic [2:0]      vertex_select;
  logic            advance;

  logic            resolve_valid;
  logic [15:0]     resolve_index;
  logic [63:0]     resolve_match;
  logic            resolve_hit;
  logic            resolve_same;
  logic            resolve_evicted;
  logic [1:0]      resolve_vertex;
  logic            resolve_last;

  logic            building;
  logic [3:0]      entry;
  logic [63:0]     quad_pinned;
  logic [63:0]     wait_mask;
  logic            last_hit_valid;
  logic [5:0]      last_slot;
  logic [1:0][5:0] held_slot;

  logic [63:0]     victim_decode;
  logic            hit;
  logic [5:0]      hit_slot;
  logic [63:0]     hit_decode;
  logic            victim_ready;
  logic            active;
  logic            go;
  logic [5:0]      slot;
  logic [63:0]     slot_decode;
  logic [63:0]     pinned_now;
  logic [63:0]     wait_now;
  logic [63:0]     wait_add;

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

  function automatic logic [5:0] encode(input logic [63:0] onehot);
    logic [5:0]  number;
    logic [63:0] select;
    for (int b = 0; b < 6; b++) begin
      for (int s = 0; s < 64; s++)
        select[s] = onehot[s] && s[b];
      number[b] = |select;
    end
    return number;
  endfunction

  assign victim_decode = decode(1'b1, victim_slot);

  // compare one vertex a cycle against every tag
  assign lookup_index = ({16{vertex_select[0]}} & group_vertex[0])
                        | ({16{vertex_select[1]}} & group_vertex[1])
                        | ({16{vertex_select[2]}} & group_vertex[2]);
  assign advance = group_valid && (!resolve_valid || go);
  assign group_pop = advance && vertex == 2'd2;

  // count the vertex in binary and in one-hot, which selects the index without a decoder
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      vertex <= 2'd0;
      vertex_select <= 3'b001;
      resolve_valid <= 1'b0;
    end else begin
      if (advance) begin
        vertex <= vertex == 2'd2 ? 2'd0 : vertex + 2'd1;
        vertex_select <= {vertex_select[1:0], vertex_select[2]};
      end
      resolve_valid <= advance || (resolve_valid && !go);
    end
  end

  // Register the comparison. The lookup ahead of it may allocate a slot in the same cycle, so
  // note whether it looked up the same vertex or evicted the matched slot.
  always_ff @(posedge clk) begin
    if (advance) begin
      resolve_index <= lookup_index;
      resolve_match <= match;
      resolve_hit <= match != '0;
      resolve_same <= resolve_valid && lookup_index == resolve_index;
      resolve_evicted <= allocate && (match & victim_decode) != '0;
      resolve_vertex <= vertex;
      resolve_last <= group_last && vertex == 2'd2;
    end
  end

  // resolve the lookup
  assign hit = resolve_same || (resolve_hit && !resolve_evicted);
  assign hit_slot = resolve_same ? last_slot : encode(resolve_match);
  assign hit_decode = resolve_same ? decode(1'b1, last_slot) : resolve_match;

  // The victim was chosen from last cycle's pins, so refuse it if last cycle's hit pinned it.
  assign victim_ready = victim_valid && !(last_hit_valid && last_slot == victim_slot)
                        && !request_full;

  assign active = resolve_valid && (building || entry_free_valid);
  assign go = active && (hit || victim_ready);
  assign allocate = active && !hit && victim_ready;
  assign allocate_index = resolve_index;
  assign slot = hit ? hit_slot : victim_slot;
  assign slot_decode = hit ? hit_decode : victim_decode;

  // pin each slot once per quad
  assign pinned_now = building ? quad_pinned : '0;
  assign pin_increment = go ? slot_decode & ~pinned_now : '0;

  // Collect the slots still to be filled. Clear the completing fill in the same cycle, which
  // covers a lookup that found its slot pending in the cycle the fill completed.
  assign wait_now = building ? wait_mask : '0;
  assign wait_add = hit ? hit_decode & pending : victim_decode;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      building <= 1'b0;
      last_hit_valid <= 1'b0;
    end else begin
      if (go)
        building <= !resolve_last;
      last_hit_valid <= go && hit;
    end
  end

  always_ff @(posedge clk) begin
    if (go && !building)
      entry <= entry_free;
    if (go)
      quad_pinned <= pinned_now | slot_decode;
    if (go)
      last_slot <= slot;
    wait_mask <= (wait_now | (go ? wait_add : '0)) & ~fill_mask;
  end

  assign reserve = go && !building;

  // hold the first two slots of the group
  always_ff @(posedge clk) begin
    if (go && resolve_vertex != 2'd2)
      held_slot[resolve_vertex[0]] <= slot;
  end

  // Write the entry one group at a time, one cycle after the group's last lookup. The group
  // fields are taken when the group leaves the queue, and stay until the write.
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      write_valid <= 1'b0;
      finalize <= 1'b0;
    end else begin
      write_valid <= go && resolve_vertex == 2'd2;
      finalize <= go && resolve_last;
    end
  end

  always_ff @(posedge clk) begin
    if (group_pop) begin
      write_group <= group_number;
      write_tile_x <= group_tile_x;
      write_tile_y <= group_tile_y;
      write_quad_address <= group_quad_address;
      write_triangle <= group_triangle;
      write_cover <= group_cover;
    end
    if (go && resolve_vertex == 2'd2) begin
      write_entry <= entry;
      write_slot <= {slot, held_slot[1], held_slot[0]};
    end
  end

  // let the entry mask see the fill of its own write cycle
  assign finalize_mask = wait_mask & ~fill_mask;

  assign idle = !resolve_valid && !building && !write_valid;

endmodule
