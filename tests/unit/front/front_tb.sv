// Front end testbench

module front_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int PERIOD = 1250;
  localparam int STALL_LIMIT = 20000;

  // design ports
  logic          clk = 1'b0;
  logic          port_reset = 1'b1;
  logic          logic_reset = 1'b1;
  logic          scan_enable = 1'b0;
  logic          rast_valid = 1'b0;
  logic          rast_ready;
  logic          rast_first = 1'b0;
  logic [63:0]   rast_quad = '0;
  logic [9:0]    rast_tile_x = '0;
  logic [9:0]    rast_tile_y = '0;
  logic          axi_arvalid;
  logic          axi_arready = 1'b0;
  logic [39:0]   axi_araddr;
  logic [3:0]    axi_arid;
  logic [7:0]    axi_arlen;
  logic [2:0]    axi_arsize;
  logic [1:0]    axi_arburst;
  logic          axi_rvalid = 1'b0;
  logic          axi_rready;
  logic [127:0]  axi_rdata = '0;
  logic [3:0]    axi_rid = '0;
  logic [1:0]    axi_rresp = '0;
  logic          axi_rlast = 1'b0;
  logic [3:0]    cfg_attr_count = 4'd1;
  logic [39:4]   cfg_index_base = '0;
  logic [39:6]   cfg_vertex_base = '0;
  logic          cfg_apply = 1'b0;
  logic          cfg_valid = 1'b0;
  logic          cfg_waiting = 1'b0;
  logic          front_idle;
  logic          vertex_error;
  logic          index_error;
  logic          issue;
  logic          tile0_enable;
  logic          tile0_write_enable;
  logic [7:0]    tile0_address;
  logic [63:0]   tile0_write_data;
  logic [63:0]   tile0_read_data;
  logic          tile1_enable;
  logic          tile1_write_enable;
  logic [7:0]    tile1_address;
  logic [63:0]   tile1_write_data;
  logic [63:0]   tile1_read_data;
  logic          index_enable;
  logic          index_write_enable;
  logic [7:0]    index_address;
  logic [63:0]   index_write_data;
  logic [63:0]   index_read_data;
  logic          vertex0_enable;
  logic          vertex0_write_enable;
  logic [5:0]    vertex0_address;
  logic [255:0]  vertex0_write_data;
  logic [255:0]  vertex0_read_data;
  logic          vertex1_enable;
  logic          vertex1_write_enable;
  logic [5:0]    vertex1_address;
  logic [255:0]  vertex1_write_data;
  logic [255:0]  vertex1_read_data;
  logic          group_valid;
  logic          group_ready = 1'b0;
  logic          group_slot;
  logic [15:0]   group_x;
  logic [15:0]   group_y;
  logic [15:0]   group_triangle;
  logic [3:0]    group_cover;
  logic [1:0][2:0][23:0]       operand_x;
  logic [1:0][2:0][23:0]       operand_y;
  logic [1:0][2:0][31:0]       operand_w;
  logic [1:0][2:0][11:0][31:0] operand_attr;
  logic          operand_release = 1'b0;

  aiu_front dut (.*);

  always #(PERIOD / 2) clk = !clk;

  // test state
  string       test_name;
  int          errors = 0;
  bit          finished = 1'b0;
  longint      cycle = 0;
  longint      last_progress = 0;
  int          generation = 0;
  int          attr_count = 1;
  logic [39:0] index_base = '0;
  logic [39:0] vertex_base = '0;
  int          ready_percent = 80;
  int          rast_percent = 90;
  int          axi_ready_percent = 70;
  int          response_percent = 80;
  int          latency_limit = 30;
  int          error_percent = 0;
  bit          hold_fills = 1'b0;
  int          hold_after = 0;
  int          vertex_reads = 0;
  bit          fills_released = 1'b0;
  int          fixed_latency = -1;
  int          vertex_latency = -1;

  // memory content
  logic [15:0] triangle_vertex [0:65535][0:2];
  logic [15:0] triangle_pad [0:65535];

  // expected groups by quad, keyed by {y, x}
  typedef struct {
    int          count;
    logic [15:0] triangle [4];
    logic [3:0]  coverage [4];
    bit          taken;
  } quad_t;

  quad_t       expected [int];
  int          expected_left = 0;
  int          covered_quads = 0;
  int          current_key = -1;
  int          current_group = 0;

  // counters
  int          issues_seen = 0;
  longint      first_issue = -1;
  longint      last_issue = -1;
  int          vertex_errors_expected = 0;
  int          index_errors_expected = 0;
  int          vertex_errors_seen = 0;
  int          index_errors_seen = 0;
  int          groups_checked = 0;
  longint      first_group = -1;
  longint      last_group = -1;
  int          hold_limit = 16;

  task automatic fail(input string message);
    if (errors > 20)
      return;
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
    if (errors > 20) begin
      $display("stopping after %0d errors", errors);
      finish_test();
    end
  endtask

  function automatic bit chance(input int percent);
    return $urandom_range(99) < percent;
  endfunction

  // Compute a word of a vertex in memory. The generation changes every word when memory is
  // rewritten.
  function automatic logic [31:0] vertex_word(input int index, input int word);
    logic [31:0] value;
    value = 32'(index) * 32'h9E3779B1 + 32'(word) * 32'h85EBCA77 + 32'(generation) * 32'hC2B2AE3D;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B3C6D;
    return value ^ (value >> 12);
  endfunction

  // model the SRAMs, with garbage read data in every cycle but the one after a read

  logic [63:0]  tile_memory [0:1][0:255];
  logic [63:0]  index_memory [0:255];
  logic [255:0] vertex_memory [0:1][0:63];

  function automatic logic [255:0] garbage();
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = $urandom;
    return value;
  endfunction

  always @(posedge clk) begin
    logic [255:0] noise;
    noise = garbage();
    if (tile0_enable && tile0_write_enable)
      tile_memory[0][tile0_address] <= tile0_write_data;
    tile0_read_data <= tile0_enable && !tile0_write_enable ? tile_memory[0][tile0_address] :
                       noise[63:0];
    if (tile1_enable && tile1_write_enable)
      tile_memory[1][tile1_address] <= tile1_write_data;
    tile1_read_data <= tile1_enable && !tile1_write_enable ? tile_memory[1][tile1_address] :
                       noise[127:64];
    if (index_enable && index_write_enable)
      index_memory[index_address] <= index_write_data;
    index_read_data <= index_enable && !index_write_enable ? index_memory[index_address] :
                       noise[191:128];
    if (vertex0_enable && vertex0_write_enable)
      vertex_memory[0][vertex0_address] <= vertex0_write_data;
    vertex0_read_data <= vertex0_enable && !vertex0_write_enable ?
                         vertex_memory[0][vertex0_address] : noise;
    if (vertex1_enable && vertex1_write_enable)
      vertex_memory[1][vertex1_address] <= vertex1_write_data;
    vertex1_read_data <= vertex1_enable && !vertex1_write_enable ?
                         vertex_memory[1][vertex1_address] : {noise[127:0], noise[255:128]};
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // drive the rasterizer port

  typedef struct {
    bit          first;
    logic [63:0] quad;
    logic [9:0]  tile_x;
    logic [9:0]  tile_y;
  } transfer_t;

  transfer_t   transfers [$];
  bit          tile_complete = 1'b1;
  int          tile_position = 0;
  logic        waiting_before = 1'b0;

  always @(posedge clk) begin
    // check the transfer made on this edge
    if (rast_valid && rast_ready) begin
      if (transfers[0].first && tile_complete && waiting_before)
        fail("a tile started while a configuration waited");
      if (transfers[0].first)
        tile_position = 1;
      else
        tile_position = tile_position + 1;
      tile_complete = tile_position >= 256;
      transfers.pop_front();
      last_progress <= cycle;
    end
    waiting_before <= cfg_waiting;

    if (transfers.size() > 0 && chance(rast_percent)) begin
      rast_valid <= 1'b1;
      rast_first <= transfers[0].first;
      rast_quad <= transfers[0].quad;
      rast_tile_x <= transfers[0].first ? transfers[0].tile_x : 10'($urandom);
      rast_tile_y <= transfers[0].first ? transfers[0].tile_y : 10'($urandom);
    end else begin
      rast_valid <= 1'b0;
      rast_quad <= {$urandom, $urandom};
    end
  end

  // queue a tile and record what it must produce
  task automatic send_tile(input logic [9:0] tile_x, input logic [9:0] tile_y,
                           input logic [63:0] quads [256], input int length);
    transfer_t transfer;
    for (int q = 0; q < length; q++) begin
      transfer.first = q == 0;
      transfer.quad = quads[q];
      transfer.tile_x = tile_x;
      transfer.tile_y = tile_y;
      transfers.push_back(transfer);
    end
    if (length < 256)
      return;

    for (int q = 0; q < 256; q++) begin
      quad_t       record;
      logic [15:0] id [4];
      int          key;
      record.count = 0;
      record.taken = 1'b0;
      for (int s = 0; s < 4; s++)
        id[s] = quads[q][16*s +: 16];
      for (int s = 0; s < 4; s++) begin
        bit seen = 1'b0;
        if (id[s] == 16'hFFFF)
          continue;
        for (int g = 0; g < record.count; g++) begin
          if (record.triangle[g] == id[s]) begin
            record.coverage[g][s] = 1'b1;
            seen = 1'b1;
          end
        end
        if (!seen) begin
          record.triangle[record.count] = id[s];
          record.coverage[record.count] = 4'(1 << s);
          record.count++;
        end
      end
      if (record.count == 0)
        continue;
      key = {1'b0, tile_y, q[7:4], 1'b0, 1'b0, tile_x, q[3:0], 1'b0};
      if (expected.exists(key) && !expected[key].taken)
        fail("test error: two tiles with one origin in flight");
      expected[key] = record;
      expected_left++;
      covered_quads++;
    end
  endtask

  // model the AXI4 memory

  typedef struct {
    logic [39:0] address;
    int          beats;
    longint      due;
    int          error_beat;
    bit          held;
  } request_t;

  request_t    vertex_requests [$];
  request_t    index_requests [$];
  int          vertex_beat = 0;
  logic        arvalid_before = 1'b0;
  logic [39:0] araddr_before;
  logic [3:0]  arid_before;
  logic [7:0]  arlen_before;
  int          vertex_outstanding = 0;
  int          index_outstanding = 0;
  longint      full_since = 0;

  always @(posedge clk) begin
    request_t request;
    bit       send_vertex;
    bit       send_index;

    // address channel checks
    if (arvalid_before && !axi_arvalid && !logic_reset)
      fail("axi_arvalid fell before axi_arready");
    if (arvalid_before && axi_arvalid && (axi_araddr != araddr_before || axi_arid != arid_before
                                          || axi_arlen != arlen_before))
      fail("AR fields changed while waiting");
    arvalid_before <= axi_arvalid && !axi_arready;
    araddr_before <= axi_araddr;
    arid_before <= axi_arid;
    arlen_before <= axi_arlen;

    if (axi_arvalid && axi_arready) begin
      if (axi_arsize != 3'b100 || axi_arburst != 2'b01)
        fail("wrong arsize or arburst");
      request.address = axi_araddr;
      request.beats = int'(axi_arlen) + 1;
      if (fixed_latency >= 0)
        request.due = cycle + longint'(fixed_latency);
      else
        request.due = cycle + longint'($urandom_range(latency_limit, 2));
      request.error_beat = chance(error_percent) ? $urandom_range(request.beats - 1) : -1;
      if (axi_arid == 4'd1) begin
        if (axi_arlen != 8'd0 || axi_araddr[3:0] != 4'd0 || axi_araddr < index_base)
          fail($sformatf("bad index read %h len %0d", axi_araddr, axi_arlen));
        if (index_outstanding != 0)
          fail("two index reads outstanding");
        index_outstanding++;
        if (request.error_beat >= 0)
          index_errors_expected++;
        index_requests.push_back(request);
      end else if (axi_arid == 4'd0) begin
        if (int'(axi_arlen) != (attr_count + 6) / 4 - 1 || axi_araddr[5:0] != 6'd0
            || axi_araddr < vertex_base)
          fail($sformatf("bad vertex read %h len %0d", axi_araddr, axi_arlen));
        if (vertex_outstanding == 16)
          fail("more than 16 vertex reads outstanding");
        vertex_outstanding++;
        if (vertex_latency >= 0)
          request.due = cycle + longint'(vertex_latency);
        request.held = hold_fills && vertex_reads >= hold_after;
        vertex_reads++;
        if (request.error_beat >= 0)
          vertex_errors_expected++;
        vertex_requests.push_back(request);
      end else begin
        fail("bad arid");
      end
    end
    axi_arready <= chance(axi_ready_percent);

    // hold vertex data until the reorder buffer is full
    if (vertex_outstanding < 16)
      full_since = cycle;
    if (hold_fills && !fills_released && cycle - full_since > 500) begin
      fills_released = 1'b1;
      $display("releasing %0d held vertex reads at cycle %0d", vertex_requests.size(), cycle);
    end

    // data channel, with IDs interleaved at random
    send_vertex = vertex_requests.size() > 0 && vertex_requests[0].due <= cycle
                  && (!vertex_requests[0].held || fills_released);
    send_index = index_requests.size() > 0 && index_requests[0].due <= cycle;
    if (send_vertex && send_index) begin
      if (hold_fills || chance(50))
        send_index = 1'b0;
      else
        send_vertex = 1'b0;
    end
    if (!hold_fills && fixed_latency < 0 && !chance(response_percent)) begin
      send_vertex = 1'b0;
      send_index = 1'b0;
    end

    axi_rvalid <= send_vertex || send_index;
    axi_rdata <= {$urandom, $urandom, $urandom, $urandom};
    axi_rid <= 4'($urandom);
    axi_rresp <= 2'($urandom);
    axi_rlast <= 1'($urandom);
    if (send_index) begin
      int pair;
      request = index_requests.pop_front();
      pair = int'((request.address - index_base) >> 4);
      for (int half = 0; half < 2; half++) begin
        int triangle;
        triangle = 2 * pair + half;
        axi_rdata[64*half +: 64] <= {triangle_pad[triangle], triangle_vertex[triangle][2],
                                     triangle_vertex[triangle][1], triangle_vertex[triangle][0]};
      end
      axi_rid <= 4'd1;
      axi_rresp <= request.error_beat == 0 ? 2'b10 + 2'($urandom_range(1)) : 2'($urandom_range(1));
      axi_rlast <= 1'b1;
      index_outstanding--;
    end
    if (send_vertex) begin
      int index;
      request = vertex_requests[0];
      index = int'((request.address - vertex_base) >> 6);
      for (int w = 0; w < 4; w++)
        axi_rdata[32*w +: 32] <= vertex_word(index, 4 * vertex_beat + w);
      axi_rid <= 4'd0;
      axi_rresp <= request.error_beat == vertex_beat ? 2'b10 + 2'($urandom_range(1)) :
                   2'($urandom_range(1));
      axi_rlast <= vertex_beat == request.beats - 1;
      if (vertex_beat == request.beats - 1) begin
        void'(vertex_requests.pop_front());
        vertex_beat = 0;
        vertex_outstanding--;
      end else begin
        vertex_beat++;
      end
    end

    if (axi_rvalid && !axi_rready && !logic_reset)
      fail("axi_rready low out of reset");
  end

  // model the back end

  typedef struct {
    int          slot;
    longint      due;
    logic [2:0][23:0]       x;
    logic [2:0][23:0]       y;
    logic [2:0][31:0]       w;
    logic [2:0][11:0][31:0] attr;
  } held_t;

  held_t       held [$];
  int          expected_slot = 0;

  task automatic check_group();
    int    key;
    quad_t record;
    key = {group_y, group_x};
    if (current_key >= 0 && current_group < expected[current_key].count) begin
      if (key != current_key)
        fail($sformatf("group of quad %h came inside quad %h", key, current_key));
    end else begin
      if (!expected.exists(key) || expected[key].taken) begin
        fail($sformatf("unexpected quad x %0d y %0d", group_x, group_y));
        return;
      end
      expected[key].taken = 1'b1;
      expected_left--;
      current_key = key;
      current_group = 0;
    end
    record = expected[current_key];
    if (group_triangle != record.triangle[current_group]
        || group_cover != record.coverage[current_group])
      fail($sformatf("quad x %0d y %0d group %0d: triangle %h cover %b, expected %h %b", group_x,
                     group_y, current_group, group_triangle, group_cover,
                     record.triangle[current_group], record.coverage[current_group]));
    if (group_cover == 4'd0)
      fail("empty cover");
    if (int'(group_slot) != expected_slot)
      fail("operand slots out of turn");
    expected_slot = 1 - expected_slot;
    current_group++;

    // operands of the three vertices
    for (int j = 0; j < 3; j++) begin
      int          index;
      logic [31:0] x;
      logic [31:0] y;
      index = int'(triangle_vertex[group_triangle][j]);
      x = vertex_word(index, 0);
      y = vertex_word(index, 1);
      if (operand_x[group_slot][j] != x[23:0] || operand_y[group_slot][j] != y[23:0]
          || operand_w[group_slot][j] != vertex_word(index, 2))
        fail($sformatf("triangle %h vertex %0d index %0d: x %h y %h w %h, expected %h %h %h",
                       group_triangle, j, index, operand_x[group_slot][j], operand_y[group_slot][j],
                       operand_w[group_slot][j], x[23:0], y[23:0], vertex_word(index, 2)));
      for (int a = 0; a < attr_count; a++) begin
        if (operand_attr[group_slot][j][a] != vertex_word(index, 3 + a))
          fail($sformatf("triangle %h vertex %0d index %0d: wrong scalar %0d", group_triangle, j,
                         index, a));
      end
    end
    groups_checked++;
  endtask

  always @(posedge clk) begin
    held_t entry;
    operand_release <= 1'b0;

    if (held.size() > 0 && held[0].due <= cycle) begin
      entry = held.pop_front();
      if (operand_x[entry.slot] != entry.x || operand_y[entry.slot] != entry.y
          || operand_w[entry.slot] != entry.w || operand_attr[entry.slot] != entry.attr)
        fail("operands changed before their release");
      operand_release <= 1'b1;
    end

    if (group_valid && group_ready) begin
      if (first_group < 0)
        first_group = cycle;
      last_group = cycle;
      check_group();
      entry.slot = int'(group_slot);
      entry.due = cycle + longint'($urandom_range(hold_limit, 1));
      entry.x = operand_x[group_slot];
      entry.y = operand_y[group_slot];
      entry.w = operand_w[group_slot];
      entry.attr = operand_attr[group_slot];
      if (held.size() > 0 && held[held.size() - 1].due >= entry.due)
        entry.due = held[held.size() - 1].due + 1;
      held.push_back(entry);
      last_progress <= cycle;
    end
    group_ready <= chance(ready_percent);
  end

  // check that the issue queue never holds more than 15 entries
  always @(posedge clk) begin
    if (!logic_reset && dut.u_issue_queue.tail - dut.u_issue_queue.head > 5'd15)
      fail("issue queue full");
  end

  // check that a woken entry issues in the cycle of its fill event
  always @(posedge clk) begin
    bit woken;
    woken = 1'b0;
    if (!logic_reset && dut.u_fetch.fill_valid) begin
      for (int e = 0; e < 16; e++) begin
        if (dut.u_reorder.valid[e] && !dut.u_reorder.issued[e] && dut.u_reorder.mask[e] != '0
            && (dut.u_reorder.mask[e] & ~dut.u_fetch.fill_mask) == '0)
          woken = 1'b1;
      end
      if (woken && !dut.u_reorder.issue_push)
        fail("a fill event woke an entry but nothing issued in its cycle");
    end
  end

  // check that the issuing entry is the oldest ready one, by the cycle of its entry write
  longint finalized [16];

  always @(posedge clk) begin
    int chosen;
    if (!logic_reset && dut.u_reorder.finalize)
      finalized[dut.u_reorder.write_entry] <= cycle;
    if (!logic_reset && dut.u_reorder.issue_push) begin
      chosen = int'(dut.u_reorder.issue_entry);
      for (int e = 0; e < 16; e++) begin
        if (dut.u_reorder.valid[e] && !dut.u_reorder.issued[e]
            && (dut.u_reorder.mask[e] & ~dut.u_fetch.fill_mask) == '0
            && finalized[e] < finalized[chosen])
          fail($sformatf("entry %0d issued before the older entry %0d", chosen, e));
      end
    end
  end

  // count the status pulses
  always @(posedge clk) begin
    if (!logic_reset) begin
      if (issue) begin
        issues_seen++;
        if (first_issue < 0)
          first_issue = cycle;
        last_issue = cycle;
      end
      if (vertex_error)
        vertex_errors_seen++;
      if (index_error)
        index_errors_seen++;
    end
  end

  // run the sequences

  task automatic reset_design();
    port_reset = 1'b1;
    logic_reset = 1'b1;
    repeat (6) @(posedge clk);
    port_reset <= 1'b0;
    @(posedge clk);
    logic_reset <= 1'b0;
    @(posedge clk);
  endtask

  task automatic configure(input int count, input logic [39:0] new_index_base,
                           input logic [39:0] new_vertex_base);
    repeat (STALL_LIMIT) begin
      if (front_idle)
        break;
      @(posedge clk);
    end
    if (!front_idle) begin
      fail("front end never idle");
      finish_test();
    end
    attr_count = count;
    index_base = new_index_base;
    vertex_base = new_vertex_base;
    cfg_attr_count <= 4'(count);
    cfg_index_base <= new_index_base[39:4];
    cfg_vertex_base <= new_vertex_base[39:6];
    cfg_apply <= 1'b1;
    cfg_valid <= 1'b1;
    cfg_waiting <= 1'b0;
    @(posedge clk);
    cfg_apply <= 1'b0;
    $display("configuration applied: N %0d, index base %h, vertex base %h", count, new_index_base,
             new_vertex_base);
  endtask

  // build index memory with vertex indices from a window, so that vertices repeat
  task automatic fill_index_memory(input int vertex_window);
    for (int t = 0; t < 65536; t++) begin
      for (int j = 0; j < 3; j++)
        triangle_vertex[t][j] = 16'((t * 7 + j * 13 + $urandom_range(vertex_window - 1)) % 65536);
      // some degenerate triangles look one vertex up twice in a row
      if ($urandom_range(15) == 0)
        triangle_vertex[t][1] = triangle_vertex[t][0];
      if ($urandom_range(15) == 0)
        triangle_vertex[t][2] = triangle_vertex[t][1];
      triangle_pad[t] = 16'($urandom);
    end
  endtask

  // make a tile of large triangles with uncovered holes and some noisy quads
  function automatic void make_tile(input int tile, output logic [63:0] quads [256]);
    int base = (tile * 37) & 16'h0FFF;
    for (int q = 0; q < 256; q++) begin
      int noisy = $urandom_range(15) == 0;
      for (int s = 0; s < 4; s++) begin
        int px = 2 * (q % 16) + s % 2;
        int py = 2 * (q / 16) + s / 2;
        logic [15:0] id;
        if (noisy)
          id = 16'(base + $urandom_range(40));
        else
          id = 16'(base + ((px + 2 * py + 3 * tile) / 9) % 5);
        if ((px * 3 + py * 5 + tile) % 23 == 0 || (py > 24 && px < 8))
          id = 16'hFFFF;
        if ($urandom_range(7) == 0)
          id = id | 16'h0300;
        quads[q][16*s +: 16] = id;
      end
      if ($urandom_range(9) == 0)
        quads[q] = '1;
    end
  endfunction

  task automatic wait_until_drained();
    last_progress = cycle;
    while (expected_left > 0 || transfers.size() > 0 || !front_idle) begin
      @(posedge clk);
      if (cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("no progress for %0d cycles, %0d quads left", STALL_LIMIT, expected_left));
        finish_test();
      end
    end
  endtask

  task automatic run_tiles(input int count, input bit with_partial, input bit reverse,
                           input int origin_row);
    logic [63:0] quads [256];
    for (int number = 0; number < count; number++) begin
      int tile;
      tile = reverse ? count - 1 - number : number;
      make_tile(tile, quads);
      if (with_partial && number == 0)
        send_tile(10'(tile + 500), 10'(tile + 3), quads, 100);
      send_tile(10'(tile * 3), 10'(origin_row - tile), quads, 256);
      $display("queued tile %0d", tile);
    end
  endtask

  task automatic random_test();
    logic [63:0] junk [256];
    int          tiles;
    if (!$value$plusargs("tiles=%d", tiles))
      tiles = 4;
    if (!$value$plusargs("attr=%d", attr_count))
      attr_count = 4;
    fill_index_memory(150);
    reset_design();

    // transfers before a first one are dropped
    for (int q = 0; q < 256; q++)
      junk[q] = {$urandom, $urandom};
    for (int q = 0; q < 5; q++) begin
      transfer_t transfer;
      transfer.first = 1'b0;
      transfer.quad = junk[q];
      transfer.tile_x = '0;
      transfer.tile_y = '0;
      transfers.push_back(transfer);
    end

    configure(attr_count, 40'h12_FFFF_FF00, 40'h0A_FFFF_C000);
    run_tiles(tiles, 1'b1, 1'b0, 1000);

    // hold the next tile back for a while
    repeat (2000) @(posedge clk);
    cfg_waiting <= 1'b1;
    repeat (3000) @(posedge clk);
    cfg_waiting <= 1'b0;
    wait_until_drained();
    $display("first phase done: %0d groups checked", groups_checked);

    // rewrite memory and resend the same triangles, last tile first, under a new configuration,
    // which must empty both caches
    generation++;
    fill_index_memory(90);
    configure(attr_count == 12 ? 1 : attr_count + 5, 40'h00_0001_0000, 40'hFE_FFFF_C000);
    run_tiles(tiles, 1'b0, 1'b1, 700);
    wait_until_drained();
  endtask

  // Let 16 quads wait on 16 distinct slots, then return the one-beat fills on consecutive
  // cycles. In the fan every triangle shares vertices A and B, which return at once. The strip
  // wraps around 16 vertices.
  task automatic fills_test(input bit fan);
    logic [63:0] quads [256];
    attr_count = 1;
    hold_fills = 1'b1;
    hold_after = fan ? 2 : 0;
    for (int t = 0; t < 16; t++) begin
      for (int j = 0; j < 3; j++) begin
        if (fan)
          triangle_vertex[t + 64][j] = j == 2 ? 16'(200 + t) : 16'(300 + j);
        else
          triangle_vertex[t + 64][j] = 16'(200 + (t + j) % 16);
      end
      triangle_pad[t + 64] = 16'($urandom);
    end
    for (int q = 0; q < 256; q++)
      quads[q] = q < 16 ? {4{16'(q + 64)}} : '1;
    reset_design();
    configure(1, 40'h00_0000_1000, 40'h00_0010_0000);
    send_tile(10'd7, 10'd9, quads, 256);
    wait_until_drained();
  endtask

  task automatic finish_test();
    if (finished)
      return;
    finished = 1'b1;

    // final checks
    if (expected_left != 0)
      fail($sformatf("%0d quads never issued", expected_left));
    if (issues_seen != covered_quads)
      fail($sformatf("%0d issues for %0d covered quads", issues_seen, covered_quads));
    if (vertex_errors_seen != vertex_errors_expected || index_errors_seen != index_errors_expected)
      fail($sformatf("error pulses: vertex %0d of %0d, index %0d of %0d", vertex_errors_seen,
                     vertex_errors_expected, index_errors_seen, index_errors_expected));
    $display("%0d groups of %0d quads checked, %0d vertex and %0d index errors", groups_checked,
             covered_quads, vertex_errors_seen, index_errors_seen);
    if (test_name == "fills" || test_name == "strip") begin
      real rate;
      rate = real'(issues_seen) / real'(last_issue - first_issue + 1);
      $display("issues %0d, span %0d cycles, issues_per_cycle %.3f", issues_seen,
               last_issue - first_issue + 1, rate);
      if (rate < 1.0)
        fail("fewer than one issue a cycle");
    end

    if (errors == 0) begin
      $display("PASS %s", test_name);
      $display("1 passed, 0 failed");
    end else begin
      $display("FAIL %s", test_name);
      $display("0 passed, 1 failed");
    end
    $finish;
  endtask

  // stream two tiles, each covered by one triangle, into a back end that never waits
  task automatic stream_test();
    logic [63:0] quads [256];
    attr_count = 1;
    ready_percent = 100;
    rast_percent = 100;
    hold_limit = 1;
    for (int j = 0; j < 3; j++)
      triangle_vertex[5][j] = 16'(40 + j);
    for (int q = 0; q < 256; q++)
      quads[q] = {4{16'd5}};
    reset_design();
    configure(1, 40'h00_0000_1000, 40'h00_0010_0000);
    send_tile(10'd1, 10'd2, quads, 256);
    send_tile(10'd3, 10'd4, quads, 256);
    wait_until_drained();
    $display("%0d groups in %0d cycles, %.2f cycles a group", groups_checked,
             last_group - first_group + 1,
             real'(last_group - first_group + 1) / real'(groups_checked));
    if (real'(last_group - first_group + 1) > 4.0 * real'(groups_checked))
      fail("the front end delivers fewer than one group in 4 cycles");
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("errors=%d", error_percent))
      error_percent = 0;
    if (!$value$plusargs("latency=%d", fixed_latency))
      fixed_latency = -1;
    if (!$value$plusargs("vertex_latency=%d", vertex_latency))
      vertex_latency = -1;
    $display("test %s", test_name);

    if (test_name == "fills") begin
      fills_test(1'b1);
    end else if (test_name == "strip") begin
      fills_test(1'b0);
    end else if (test_name == "stream") begin
      stream_test();
    end else begin
      random_test();
    end
    repeat (20) @(posedge clk);
    finish_test();
  end

endmodule
