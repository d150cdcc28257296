// Fetch unit

module aiu_fetch (
  input  logic          clk,
  input  logic          port_reset,
  input  logic          logic_reset,
  input  logic          scan_enable,
  input  logic [3:0]    cfg_attr_count,
  input  logic [39:4]   cfg_index_base,
  input  logic [39:6]   cfg_vertex_base,
  // AXI4 read
  output logic          axi_arvalid,
  input  logic          axi_arready,
  output logic [39:0]   axi_araddr,
  output logic [3:0]    axi_arid,
  output logic [7:0]    axi_arlen,
  output logic [2:0]    axi_arsize,
  output logic [1:0]    axi_arburst,
  input  logic          axi_rvalid,
  output logic          axi_rready,
  input  logic [127:0]  axi_rdata,
  input  logic [3:0]    axi_rid,
  input  logic [1:0]    axi_rresp,
  input  logic          axi_rlast,
  // index pair read
  input  logic          index_request,
  input  logic [14:0]   index_request_pair,
  output logic          index_request_taken,
  output logic          index_fill_valid,
  output logic [47:0]   index_fill_even,
  output logic [47:0]   index_fill_odd,
  output logic          index_fill_error,
  // vertex reads
  input  logic          request_push,
  input  logic [5:0]    request_slot,
  input  logic [15:0]   request_index,
  output logic          request_full,
  // vertex SRAM writes
  output logic          vertex_write0,
  output logic          vertex_write1,
  output logic [5:0]    vertex_write_slot,
  output logic [255:0]  vertex_write_data,
  // fill completion
  output logic          fill_valid,
  output logic [63:0]   fill_mask,
  output logic [63:0]   fill_mask_next,
  output logic          fill_error,
  output logic          idle
);

  logic [15:0][5:0]  queue_slot;
  logic [15:0][15:0] queue_index;
  logic [4:0]        tail;
  logic [4:0]        send;
  logic [4:0]        head;
  logic [4:0]        tail_next;
  logic [4:0]        head_next;
  logic              send_vertex;
  logic              address_load;
  logic              index_seen;
  logic              index_ready;
  logic [39:4]       index_address;
  logic              stage_valid;
  logic              stage_take;
  logic              stage_load;
  logic [15:0]       stage_index;
  logic [19:0]       index_high_next;
  logic [17:0]       vertex_high_next;
  logic [16:0]       index_low;
  logic [16:0]       vertex_low;

  logic              read_valid;
  logic [127:0]      read_data;
  logic [3:0]        read_id;
  logic              read_error;
  logic              read_last;
  logic              vertex_beat;
  logic [1:0]        beat;
  logic              first_beat_clock;
  logic [127:0]      first_beat;
  logic              burst_error;
  logic              vertex_write;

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

  // add one, with a balanced AND tree for each carry
  function automatic logic [19:0] increment(input logic [19:0] value);
    logic [19:0] result;
    for (int i = 0; i < 20; i++)
      result[i] = value[i] ^ &(value | ~((20'd1 << i) - 20'd1));
    return result;
  endfunction

  // outstanding vertex reads in request order, clock gated by entry
  for (genvar e = 0; e < 16; e++) begin : g_queue
    logic        entry_clock;
    logic [5:0]  entry_slot;
    logic [15:0] entry_index;

    aiu_clock_gate u_gate (
      .clk         (clk),
      .enable      (request_push && tail[3:0] == 4'(e)),
      .scan_enable (scan_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_slot <= request_slot;
      entry_index <= request_index;
    end

    assign queue_slot[e] = entry_slot;
    assign queue_index[e] = entry_index;
  end

  assign send_vertex = send != tail;

  // Load the address register when the port is free or accepts. The pin drives only the load
  // enables. The index address is added a cycle ahead, and the next vertex index waits in a
  // stage register, so that no adder follows a multiplexer of the queue.
  assign address_load = !axi_arvalid || axi_arready;
  assign index_ready = index_request && index_seen;
  assign index_request_taken = address_load && index_ready;
  assign stage_take = address_load && !index_ready && stage_valid;
  assign stage_load = send_vertex && (!stage_valid || stage_take);

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      index_seen <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      index_seen <= index_request && !index_request_taken;
      stage_valid <= stage_load || (stage_valid && !stage_take);
    end
  end

  // Split each base addition into a 16-bit add and a choice of the upper base bits or their
  // increment. The increments are registered, which is safe because the configuration changes
  // only while the front end is idle.
  always_ff @(posedge clk) begin
    index_high_next <= increment(cfg_index_base[39:20]);
    vertex_high_next <= 18'(increment({2'b00, cfg_vertex_base[39:22]}));
  end

  assign index_low = {1'b0, cfg_index_base[19:4]} + 17'(index_request_pair);
  assign vertex_low = {1'b0, cfg_vertex_base[21:6]} + 17'(stage_index);

  always_ff @(posedge clk) begin
    index_address <= {index_low[16] ? index_high_next : cfg_index_base[39:20], index_low[15:0]};
    if (stage_load)
      stage_index <= queue_index[send[3:0]];
  end

  always_ff @(posedge clk) begin
    if (port_reset)
      axi_arvalid <= 1'b0;
    else if (logic_reset)
      axi_arvalid <= 1'b0;
    else if (address_load)
      axi_arvalid <= index_ready || stage_valid;
  end

  // Index reads go first, because they block the walker, and at most one is outstanding.
  always_ff @(posedge clk) begin
    if (address_load) begin
      if (index_ready) begin
        axi_araddr[39:4] <= index_address;
        axi_arid[0] <= 1'b1;
        axi_arlen[1:0] <= 2'd0;
      end else begin
        axi_araddr[39:4] <= {vertex_low[16] ? vertex_high_next : cfg_vertex_base[39:22],
                             vertex_low[15:0], 2'b00};
        axi_arid[0] <= 1'b0;
        axi_arlen[1:0] <= 2'((cfg_attr_count + 4'd2) >> 2);
      end
    end
  end

  assign axi_araddr[3:0] = 4'd0;
  assign axi_arid[3:1] = 3'd0;
  assign axi_arlen[7:2] = 6'd0;
  assign axi_arsize = 3'b100;
  assign axi_arburst = 2'b01;

  // Count the outstanding reads, and register the full flag from the next pointers, so that
  // the gather's stall starts from a flop.
  assign tail_next = tail + 5'(request_push);
  assign head_next = head + 5'(vertex_beat && read_last);

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      tail <= 5'd0;
      send <= 5'd0;
      head <= 5'd0;
      request_full <= 1'b0;
    end else begin
      tail <= tail_next;
      head <= head_next;
      if (stage_load)
        send <= send + 5'd1;
      request_full <= tail_next[4] != head_next[4] && tail_next[3:0] == head_next[3:0];
    end
  end

  // register the R channel
  always_ff @(posedge clk) begin
    if (port_reset)
      axi_rready <= 1'b0;
    else
      axi_rready <= !logic_reset;
  end

  always_ff @(posedge clk) begin
    if (logic_reset)
      read_valid <= 1'b0;
    else
      read_valid <= axi_rvalid && axi_rready;
  end

  always_ff @(posedge clk) begin
    read_data <= axi_rdata;
    read_id <= axi_rid;
    read_error <= axi_rresp == 2'b10 || axi_rresp == 2'b11;
    read_last <= axi_rlast;
  end

  // pass index beats on
  assign index_fill_valid = read_valid && read_id == 4'd1;
  assign index_fill_even = read_data[47:0];
  assign index_fill_odd = read_data[111:64];
  assign index_fill_error = read_error;

  // Assemble vertex beats in pairs. A word with a single beat is written with that beat in
  // both halves, because the SRAM has no write mask.
  assign vertex_beat = read_valid && read_id != 4'd1;
  assign vertex_write = vertex_beat && (beat[0] || read_last);
  assign vertex_write0 = vertex_write && !beat[1];
  assign vertex_write1 = vertex_write && beat[1];
  assign vertex_write_slot = queue_slot[head[3:0]];
  assign vertex_write_data = {read_data, beat[0] ? first_beat : read_data};

  aiu_clock_gate u_first_beat_gate (
    .clk         (clk),
    .enable      (vertex_beat && !beat[0]),
    .scan_enable (scan_enable),
    .gated_clk   (first_beat_clock)
  );

  always_ff @(posedge first_beat_clock) begin
    first_beat <= read_data;
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      beat <= 2'd0;
      burst_error <= 1'b0;
    end else if (vertex_beat) begin
      beat <= read_last ? 2'd0 : beat + 2'd1;
      burst_error <= !read_last && (burst_error || read_error);
    end
  end

  // register the fill completion
  always_ff @(posedge clk) begin
    if (logic_reset)
      fill_valid <= 1'b0;
    else
      fill_valid <= vertex_beat && read_last;
  end

  // Register the completed slot decoded, which takes the decoder out of the reorder loop. The
  // reorder buffer reads the decoded slot a cycle early as well, to wake its entries from a
  // register.
  assign fill_mask_next = decode(vertex_beat && read_last, vertex_write_slot);

  always_ff @(posedge clk) begin
    fill_mask <= fill_mask_next;
    if (vertex_beat && read_last)
      fill_error <= burst_error || read_error;
  end

  assign idle = head == tail && !axi_arvalid && !read_valid && !fill_valid;

endmodule
