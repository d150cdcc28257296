// Vertex tags

module aiu_vertex_tags (
  input  logic        clk,
  input  logic        logic_reset,
  input  logic        scan_enable,
  input  logic        cfg_apply,
  // lookup
  input  logic [15:0] lookup_index,
  output logic [63:0] match,
  output logic [63:0] pending,
  output logic        victim_valid,
  output logic [5:0]  victim_slot,
  input  logic        allocate,
  input  logic [15:0] allocate_index,
  // pins
  input  logic [63:0] pin_increment,
  input  logic [63:0] unpin,
  // fill completion
  input  logic [63:0] fill_mask,
  input  logic        fill_error
);

  logic [63:0][15:0] tag;
  logic [63:0]       valid;
  logic [63:0][4:0]  pins;
  logic [5:0]        pointer;

  logic [63:0]       victim_decode;
  logic [63:0]       free;
  logic [63:0]       empty;
  logic [63:0]       ahead;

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

  // Find the lowest set bit of eight, as a 3-bit position. Bit 7 needs no test, because the
  // result is only used when some bit is set.
  function automatic logic [2:0] first_of_eight(input logic [7:0] bits);
    logic [2:0] pair;
    logic       lower;
    for (int i = 0; i < 3; i++)
      pair[i] = bits[2*i] || bits[2*i+1];
    lower = pair[0] || pair[1];
    return {!lower,
            lower ? !pair[0] : !pair[2],
            lower ? (pair[0] ? !bits[0] : !bits[2]) : (pair[2] ? !bits[4] : !bits[6])};
  endfunction

  // Find the lowest set bit of 64 in two levels of eight, which keeps the search shallow.
  function automatic logic [5:0] first_set(input logic [63:0] bits);
    logic [7:0]      group_any;
    logic [7:0][2:0] position;
    logic [2:0]      group;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = bits[8*g +: 8] != 8'd0;
      position[g] = first_of_eight(bits[8*g +: 8]);
    end
    group = first_of_eight(group_any);
    return {group, position[group]};
  endfunction

  // compare every slot
  always_comb begin
    for (int s = 0; s < 64; s++)
      match[s] = (valid[s] || pending[s]) && tag[s] == lookup_index;
  end

  assign victim_decode = decode(1'b1, victim_slot);

  // update the slot state
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      valid <= '0;
      pending <= '0;
      pins <= '0;
    end else begin
      for (int s = 0; s < 64; s++) begin
        if (cfg_apply)
          valid[s] <= 1'b0;
        if (fill_mask[s]) begin
          valid[s] <= !fill_error;
          pending[s] <= 1'b0;
        end
        if (allocate && victim_decode[s]) begin
          valid[s] <= 1'b0;
          pending[s] <= 1'b1;
        end
        pins[s] <= pins[s] + {{4{unpin[s] && !pin_increment[s]}}, pin_increment[s] ^ unpin[s]};
      end
    end
  end

  // hold the tags, clock gated by slot
  for (genvar s = 0; s < 64; s++) begin : g_tag
    logic        tag_clock;
    logic [15:0] slot_tag;

    aiu_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate && victim_decode[s]),
      .scan_enable (scan_enable),
      .gated_clk   (tag_clock)
    );

    always_ff @(posedge tag_clock) begin
      slot_tag <= allocate_index;
    end

    assign tag[s] = slot_tag;
  end

  // Choose the next victim from this cycle's state. The current victim is left out because it
  // may be taken in this cycle, and a slot pinned in this cycle is caught by the gather. A
  // pending slot is always pinned by the quad that allocated it, so the pins alone decide.
  always_comb begin
    for (int s = 0; s < 64; s++)
      free[s] = pins[s] == 5'd0 && !(victim_valid && victim_decode[s]);
    empty = free & ~valid;
    ahead = free & ({64{1'b1}} << pointer);
  end

  // prefer an empty slot, then the next free slot in turn, all three searched in parallel
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      victim_valid <= 1'b0;
      pointer <= 6'd0;
    end else begin
      victim_valid <= free != '0;
      if (allocate)
        pointer <= victim_slot + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (empty != '0)
      victim_slot <= first_set(empty);
    else if (ahead != '0)
      victim_slot <= first_set(ahead);
    else
      victim_slot <= first_set(free);
  end

endmodule
