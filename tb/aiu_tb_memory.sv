// AXI4 read memory model

`timescale 1ns/1ps

module aiu_tb_memory
  import aiu_tb_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  input  logic [3:0]   arid,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic         rvalid,
  input  logic         rready,
  output logic [127:0] rdata,
  output logic [3:0]   rid,
  output logic [1:0]   rresp,
  output logic         rlast
);

  localparam int REGIONS = 4;
  localparam int DEPTH = 64;

  // contents by 16-byte word
  logic [127:0] words [logic [35:0]];
  logic [63:0]  index_lines [0:MAX_TRIANGLES-1];
  logic [127:0] vertex_lines [0:4*MAX_VERTICES-1];

  // buffers of the loaded cases
  bit          region_enabled [REGIONS];
  string       region_name [REGIONS];
  logic [39:0] region_index_base [REGIONS];
  logic [39:0] region_index_end [REGIONS];
  logic [39:0] region_vertex_base [REGIONS];
  logic [39:0] region_vertex_end [REGIONS];
  int          region_triangles [REGIONS];
  int          region_vertices [REGIONS];
  bit [3:0]    region_arlen_allowed [REGIONS];
  int          region_index_reads [REGIONS];
  int          region_vertex_reads [REGIONS];

  // settings
  int          latency_min;
  int          latency_max;
  int          index_latency_min;
  int          index_latency_max;
  int          arready_percent;
  int          gap_percent;
  int          exokay_percent;
  bit          interleave;
  logic [31:0] random_state;

  // outstanding reads, one queue for each ID
  logic [39:0] queue_address [2][DEPTH];
  int          queue_length [2][DEPTH];
  longint      queue_due [2][DEPTH];
  logic [1:0]  queue_response [2][DEPTH];
  bit          queue_error_all [2][DEPTH];
  logic [3:0]  queue_id [2][DEPTH];
  int          queue_head [2];
  int          queue_count [2];
  int          beat_index [2];

  // hold and release of vertex reads
  bit          hold_active;
  int          hold_threshold;
  bit          hold_address [logic [39:0]];
  int          held_outstanding;
  int          release_remaining;
  longint      release_cycle;
  longint      last_request_cycle;

  // hold every vertex read until the reorder buffer is full
  bit          hold_all;
  int          hold_all_releases;

  // index beats placed inside four-beat vertex bursts
  bit          index_inside_burst;
  int          index_inside_count;

  // error injection
  logic [1:0]  error_plan [logic [39:0]];
  bit          error_plan_all [logic [39:0]];
  int          errors_injected;

  // statistics
  int          read_count [logic [39:0]];
  int          index_reads;
  int          vertex_reads;
  int          max_index_outstanding;
  int          max_vertex_outstanding;

  // channel state
  bit          beat_taken;
  int          beat_queue;
  longint      cycle;
  int          high_cycles;
  bit          ar_waiting;
  logic [39:0] ar_held_address;
  logic [3:0]  ar_held_id;
  logic [7:0]  ar_held_length;
  logic [2:0]  ar_held_size;
  logic [1:0]  ar_held_burst;
  int          errors;

  initial begin
    arready = 1'b1;
    rvalid = 1'b0;
    rdata = '0;
    rid = '0;
    rresp = '0;
    rlast = 1'b0;
    latency_min = 16;
    latency_max = 48;
    index_latency_min = -1;
    index_latency_max = -1;
    arready_percent = 100;
    gap_percent = 0;
    exokay_percent = 0;
    interleave = 1'b1;
    random_state = random_seed(0, 2);
    hold_active = 1'b0;
    hold_threshold = 16;
    held_outstanding = 0;
    release_remaining = 0;
    release_cycle = -1;
    last_request_cycle = 0;
    hold_all = 1'b0;
    hold_all_releases = 0;
    index_inside_burst = 1'b0;
    index_inside_count = 0;
    errors_injected = 0;
    index_reads = 0;
    vertex_reads = 0;
    max_index_outstanding = 0;
    max_vertex_outstanding = 0;
    beat_taken = 1'b0;
    beat_queue = 0;
    cycle = 0;
    high_cycles = 0;
    ar_waiting = 1'b0;
    ar_held_address = '0;
    ar_held_id = '0;
    ar_held_length = '0;
    ar_held_size = '0;
    ar_held_burst = '0;
    errors = 0;
    for (int region = 0; region < REGIONS; region++) begin
      region_enabled[region] = 1'b0;
      region_name[region] = "";
      region_index_base[region] = '0;
      region_index_end[region] = '0;
      region_vertex_base[region] = '0;
      region_vertex_end[region] = '0;
      region_triangles[region] = 0;
      region_vertices[region] = 0;
      region_arlen_allowed[region] = '0;
      region_index_reads[region] = 0;
      region_vertex_reads[region] = 0;
    end
    flush();
  end

  task automatic report(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns memory: %s", $realtime, message);
  endtask

  function automatic int random_below(int limit);
    random_state = random_step(random_state);
    return (limit <= 1) ? 0 : int'(random_state % limit);
  endfunction

  task automatic set_seed(input int seed);
    random_state = random_seed(seed, 2);
  endtask

  task automatic set_timing(input int minimum, input int maximum, input int ready_percent,
                            input int valid_gap_percent, input bit interleave_ids);
    latency_min = minimum;
    latency_max = maximum;
    arready_percent = ready_percent;
    gap_percent = valid_gap_percent;
    interleave = interleave_ids;
    index_latency_min = -1;
    index_latency_max = -1;
  endtask

  // Index reads get their own latency until the next set_timing
  task automatic set_index_timing(input int minimum, input int maximum);
    index_latency_min = minimum;
    index_latency_max = maximum;
  endtask

  task automatic flush();
    for (int q = 0; q < 2; q++) begin
      queue_head[q] = 0;
      queue_count[q] = 0;
      beat_index[q] = 0;
    end
    held_outstanding = 0;
    release_remaining = 0;
    beat_taken = 1'b0;
  endtask

  // Loading

  task automatic clear();
    words.delete();
    for (int region = 0; region < REGIONS; region++)
      region_enabled[region] = 1'b0;
  endtask

  task automatic load_case(input int region, input case_info_t info, input logic [39:0] index_base,
                           input logic [39:0] vertex_base);
    logic [35:0]  key;
    logic [127:0] word;
    logic [39:0]  address;
    int           pairs;
    if (info.triangle_count > MAX_TRIANGLES || info.vertex_count > MAX_VERTICES) begin
      report($sformatf("case %s is larger than the model holds", info.name));
      return;
    end
    if (index_base[3:0] != 0 || vertex_base[5:0] != 0)
      report($sformatf("case %s has unaligned bases %h %h", info.name, index_base, vertex_base));

    index_lines[info.triangle_count - 1] = '1;
    $readmemh(case_file(info.name, "index"), index_lines, 0, info.triangle_count - 1);
    if (index_lines[info.triangle_count - 1] === '1)
      report($sformatf("cannot read %s", case_file(info.name, "index")));
    for (int triangle = 0; triangle < info.triangle_count; triangle++) begin
      address = index_base + 40'(8 * triangle);
      key = address[39:4];
      word = words.exists(key) ? words[key] : '0;
      if (address[3])
        word[127:64] = index_lines[triangle];
      else
        word[63:0] = index_lines[triangle];
      words[key] = word;
    end

    vertex_lines[4 * info.vertex_count - 1] = '1;
    $readmemh(case_file(info.name, "vertex"), vertex_lines, 0, 4 * info.vertex_count - 1);
    if (vertex_lines[4 * info.vertex_count - 1] === '1)
      report($sformatf("cannot read %s", case_file(info.name, "vertex")));
    for (int line = 0; line < 4 * info.vertex_count; line++)
      words[vertex_base[39:4] + 36'(line)] = vertex_lines[line];

    region_enabled[region] = 1'b1;
    region_name[region] = info.name;
    region_index_base[region] = index_base;
    pairs = (info.triangle_count + 1) / 2;
    region_index_end[region] = index_base + 40'(16 * pairs);
    region_vertex_base[region] = vertex_base;
    region_vertex_end[region] = vertex_base + 40'(64 * info.vertex_count);
    region_triangles[region] = info.triangle_count;
    region_vertices[region] = info.vertex_count;
    region_arlen_allowed[region] = 4'(1 << (vertex_beats_of(info.attr_count) - 1));
  endtask

  task automatic enable_region(input int region, input bit enable);
    region_enabled[region] = enable;
  endtask

  // Buffers that the bench fills itself, triangle by triangle and vertex by vertex
  task automatic open_region(input int region, input string name, input int attr_count,
                             input logic [39:0] index_base, input logic [39:0] vertex_base);
    if (index_base[3:0] != 0 || vertex_base[5:0] != 0)
      report($sformatf("%s has unaligned bases %h %h", name, index_base, vertex_base));
    region_enabled[region] = 1'b1;
    region_name[region] = name;
    region_index_base[region] = index_base;
    region_index_end[region] = index_base + 40'(8 * MAX_TRIANGLES);
    region_vertex_base[region] = vertex_base;
    region_vertex_end[region] = vertex_base + 40'(64 * MAX_VERTICES);
    region_triangles[region] = MAX_TRIANGLES;
    region_vertices[region] = MAX_VERTICES;
    region_arlen_allowed[region] = 4'(1 << (vertex_beats_of(attr_count) - 1));
  endtask

  task automatic put_triangle(input int region, input int triangle, input logic [15:0] v0,
                              input logic [15:0] v1, input logic [15:0] v2);
    logic [39:0]  address;
    logic [127:0] word;
    address = region_index_base[region] + 40'(8 * triangle);
    word = words.exists(address[39:4]) ? words[address[39:4]] : '0;
    word[64 * address[3] +: 64] = {16'hA5A5, v2, v1, v0};
    words[address[39:4]] = word;
  endtask

  task automatic put_vertex(input int region, input int vertex, input logic [511:0] record);
    logic [39:0] address;
    address = vertex_address(region, vertex);
    for (int beat = 0; beat < 4; beat++)
      words[address[39:4] + 36'(beat)] = record[128 * beat +: 128];
  endtask

  task automatic allow_attr_count(input int region, input int attr_count);
    region_arlen_allowed[region][vertex_beats_of(attr_count) - 1] = 1'b1;
  endtask

  function automatic logic [15:0] triangle_vertex(int region, int triangle, int corner);
    logic [39:0]  address;
    logic [127:0] word;
    logic [63:0]  half;
    address = region_index_base[region] + 40'(8 * triangle);
    word = words.exists(address[39:4]) ? words[address[39:4]] : '0;
    half = address[3] ? word[127:64] : word[63:0];
    return half[16 * corner +: 16];
  endfunction

  function automatic logic [39:0] vertex_address(int region, int vertex);
    return region_vertex_base[region] + 40'(64 * vertex);
  endfunction

  function automatic logic [39:0] pair_address(int region, int triangle);
    int pair;
    pair = triangle / 2;
    return region_index_base[region] + 40'(16 * pair);
  endfunction

  // Hold every vertex that only one triangle uses
  task automatic hold_single_use_vertices(input int region, input int threshold);
    int uses [int];
    int vertex;
    hold_address.delete();
    for (int triangle = 0; triangle < region_triangles[region]; triangle++)
      for (int corner = 0; corner < 3; corner++) begin
        vertex = int'(triangle_vertex(region, triangle, corner));
        uses[vertex] = uses.exists(vertex) ? uses[vertex] + 1 : 1;
      end
    foreach (uses[v])
      if (uses[v] == 1)
        hold_address[vertex_address(region, v)] = 1'b1;
    hold_threshold = threshold;
    hold_active = 1'b1;
    held_outstanding = 0;
    release_cycle = -1;
    $display("memory: holding reads of %0d single-use vertices until %0d are outstanding",
             hold_address.num(), threshold);
  endtask

  task automatic plan_error(input logic [39:0] address, input logic [1:0] response,
                            input bit all_beats);
    error_plan[address] = response;
    error_plan_all[address] = all_beats;
  endtask

  task automatic begin_phase();
    for (int region = 0; region < REGIONS; region++) begin
      region_index_reads[region] = 0;
      region_vertex_reads[region] = 0;
    end
  endtask

  function automatic int reads_of(logic [39:0] address);
    return read_count.exists(address) ? read_count[address] : 0;
  endfunction

  function automatic int outstanding();
    return queue_count[0] + queue_count[1];
  endfunction

  // Address channel

  function automatic int index_region(logic [39:0] address);
    for (int region = 0; region < REGIONS; region++)
      if (region_enabled[region] && address >= region_index_base[region] &&
          address < region_index_end[region])
        return region;
    return -1;
  endfunction

  function automatic int vertex_region(logic [39:0] address);
    for (int region = 0; region < REGIONS; region++)
      if (region_enabled[region] && address >= region_vertex_base[region] &&
          address < region_vertex_end[region])
        return region;
    return -1;
  endfunction

  task automatic accept_request();
    int          region;
    int          q;
    int          slot;
    logic [1:0]  response;
    bit          error_all;
    logic [39:0] address;
    string       kind;
    string       beats;
    int          latency;
    address = araddr;
    region = -1;

    if (arsize != 3'b100)
      report($sformatf("axi_arsize %0d at %h, not 16 bytes", arsize, address));
    if (arburst != 2'b01)
      report($sformatf("axi_arburst %0d at %h, not INCR", arburst, address));

    if (arid == 4'd1) begin
      if (arlen != 0)
        report($sformatf("index read at %h with axi_arlen %0d", address, arlen));
      if (address[3:0] != 0)
        report($sformatf("index read at %h is not 16-byte aligned", address));
      region = index_region(address);
      if (region < 0)
        report($sformatf("index read at %h outside every enabled index buffer", address));
      else
        region_index_reads[region]++;
      index_reads++;
    end else if (arid == 4'd0) begin
      if (address[5:0] != 0)
        report($sformatf("vertex read at %h is not 64-byte aligned", address));
      if ({1'b0, address[11:0]} + 13'(16 * (int'(arlen) + 1)) > 13'h1000)
        report($sformatf("vertex read at %h with axi_arlen %0d crosses 4 KB", address, arlen));
      region = vertex_region(address);
      if (region < 0)
        report($sformatf("vertex read at %h outside every enabled vertex buffer", address));
      else begin
        region_vertex_reads[region]++;
        if (arlen > 3 || !region_arlen_allowed[region][arlen[1:0]])
          report($sformatf("vertex read at %h with axi_arlen %0d, allowed mask %b for %s",
                           address, arlen, region_arlen_allowed[region], region_name[region]));
      end
      vertex_reads++;
    end else
      report($sformatf("axi_arid %0d at %h", arid, address));

    read_count[address] = read_count.exists(address) ? read_count[address] + 1 : 1;

    response = RESPONSE_OKAY;
    error_all = 1'b0;
    if (error_plan.exists(address)) begin
      response = error_plan[address];
      error_all = error_plan_all[address];
      error_plan.delete(address);
      error_plan_all.delete(address);
      errors_injected++;
      kind = (response == RESPONSE_SLVERR) ? "SLVERR" : "DECERR";
      beats = error_all ? "every beat" : "the last beat";
      $display("memory: %s on %s of the read of %h", kind, beats, address);
    end else if (exokay_percent > 0 && random_below(100) < exokay_percent)
      response = RESPONSE_EXOKAY;

    q = int'(arid[0]);
    if (queue_count[q] >= DEPTH) begin
      report("request queue overflow");
      return;
    end
    slot = (queue_head[q] + queue_count[q]) % DEPTH;
    queue_address[q][slot] = address;
    queue_length[q][slot] = int'(arlen);
    if (q == 1 && index_latency_min >= 0)
      latency = index_latency_min + random_below(index_latency_max - index_latency_min + 1);
    else
      latency = latency_min + random_below(latency_max - latency_min + 1);
    queue_due[q][slot] = cycle + longint'(latency);
    queue_response[q][slot] = response;
    queue_error_all[q][slot] = error_all;
    queue_id[q][slot] = arid;
    queue_count[q]++;
    last_request_cycle = cycle;

    if (queue_count[1] > 1)
      report($sformatf("%0d index reads outstanding", queue_count[1]));
    if (queue_count[0] > 16)
      report($sformatf("%0d vertex reads outstanding", queue_count[0]));
    if (queue_count[1] > max_index_outstanding)
      max_index_outstanding = queue_count[1];
    if (queue_count[0] > max_vertex_outstanding)
      max_vertex_outstanding = queue_count[0];

    // release every held read back to back once enough are waiting
    if (q == 0 && hold_active && hold_address.exists(address)) begin
      held_outstanding++;
      if (held_outstanding >= hold_threshold)
        release_held();
    end
  endtask

  task automatic release_held();
    hold_active = 1'b0;
    release_remaining = queue_count[0];
    release_cycle = cycle;
    for (int n = 0; n < queue_count[0]; n++)
      queue_due[0][(queue_head[0] + n) % DEPTH] = cycle;
    $display("memory: releasing %0d vertex reads, %0d of them held", queue_count[0],
             held_outstanding);
  endtask

  task automatic release_all();
    release_remaining = queue_count[0];
    hold_all_releases++;
    for (int n = 0; n < queue_count[0]; n++)
      queue_due[0][(queue_head[0] + n) % DEPTH] = cycle;
  endtask

  // Read data channel

  function automatic bit head_ready(int q);
    int slot;
    if (queue_count[q] == 0)
      return 1'b0;
    slot = queue_head[q];
    if (queue_due[q][slot] > cycle)
      return 1'b0;
    if (q == 0 && hold_active && hold_address.exists(queue_address[0][slot]))
      return 1'b0;
    if (q == 0 && hold_all && release_remaining == 0)
      return 1'b0;

    // vertex data waits a while for an index beat to slip into its burst
    if (q == 0 && index_inside_burst && beat_index[0] == 0 &&
        !(queue_count[1] > 0 && queue_due[1][queue_head[1]] <= cycle) &&
        cycle - queue_due[0][slot] < 1500)
      return 1'b0;
    return 1'b1;
  endfunction

  task automatic drive_beat(input int q);
    int          slot;
    int          beat;
    bit          failed;
    logic [35:0] key;
    slot = queue_head[q];
    beat = beat_index[q];
    key = queue_address[q][slot][39:4] + 36'(beat);
    failed = (queue_response[q][slot] == RESPONSE_SLVERR ||
              queue_response[q][slot] == RESPONSE_DECERR) &&
             (queue_error_all[q][slot] || beat == queue_length[q][slot]);
    rvalid = 1'b1;
    rid = queue_id[q][slot];
    rlast = (beat == queue_length[q][slot]);
    if (failed) begin
      rdata = '0;
      rresp = queue_response[q][slot];
    end else begin
      rdata = words.exists(key) ? words[key] : '0;
      rresp = (queue_response[q][slot] == RESPONSE_EXOKAY) ? RESPONSE_EXOKAY : RESPONSE_OKAY;
    end
    beat_queue = q;
  endtask

  task automatic take_beat();
    int q;
    q = beat_queue;
    beat_index[q]++;
    if (rlast) begin
      if (q == 0 && hold_address.exists(queue_address[0][queue_head[0]]) && held_outstanding > 0)
        held_outstanding--;
      queue_head[q] = (queue_head[q] + 1) % DEPTH;
      queue_count[q]--;
      beat_index[q] = 0;
      if (q == 0 && release_remaining > 0)
        release_remaining--;
    end
  endtask

  // Sample on the rising edge
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!reset_n) begin
      high_cycles = 0;
      ar_waiting = 1'b0;
      flush();
    end else begin
      high_cycles++;

      // read data handshake
      if (rvalid && !beat_taken) begin
        if (rready) begin
          take_beat();
          beat_taken = 1'b1;
        end else
          report("R beat refused: axi_rready low out of reset");
      end

      // address stability while stalled
      if (ar_waiting && high_cycles > 1) begin
        if (!arvalid)
          report("axi_arvalid fell while axi_arready was low");
        else if (araddr != ar_held_address || arid != ar_held_id || arlen != ar_held_length ||
                 arsize != ar_held_size || arburst != ar_held_burst)
          report($sformatf("AR fields changed while stalled: %h -> %h", ar_held_address, araddr));
      end
      ar_waiting = arvalid && !arready;
      ar_held_address = araddr;
      ar_held_id = arid;
      ar_held_length = arlen;
      ar_held_size = arsize;
      ar_held_burst = arburst;

      if (arvalid && arready)
        accept_request();

      if (hold_all && release_remaining == 0 && queue_count[0] > 0 &&
          (queue_count[0] >= 16 && cycle - last_request_cycle >= 50 ||
           cycle - last_request_cycle >= 200))
        release_all();

      if (hold_active && held_outstanding > 0 && cycle - last_request_cycle > 4000) begin
        report($sformatf("only %0d held vertex reads became outstanding, %0d needed",
                         held_outstanding, hold_threshold));
        release_held();
      end
    end
  end

  // Picks the queue of the next beat, -1 for none
  function automatic int choose_queue();
    bit ready0;
    bit ready1;
    ready0 = head_ready(0);
    ready1 = head_ready(1);

    // an index beat between beats 1 and 2 of a vertex burst
    if (index_inside_burst && ready1) begin
      if (queue_count[0] > 0 && beat_index[0] == 2) begin
        index_inside_count++;
        return 1;
      end
      if (cycle - queue_due[1][queue_head[1]] < 100)
        ready1 = 1'b0;
    end

    if (release_remaining > 0)
      return ready0 ? 0 : -1;
    if (gap_percent > 0 && random_below(100) < gap_percent)
      return -1;
    if (ready0 && ready1) begin
      if (interleave)
        return random_below(2);
      return (beat_index[0] > 0) ? 0 : 1;
    end
    if (ready0)
      return 0;
    if (ready1)
      return 1;
    return -1;
  endfunction

  // Drive on the falling edge
  always @(negedge clk) begin
    int pick;
    if (!reset_n) begin
      arready = 1'b1;
      rvalid = 1'b0;
      rlast = 1'b0;
      rresp = '0;
      rdata = '0;
      beat_taken = 1'b0;
    end else begin
      arready = arready_percent >= 100 || random_below(100) < arready_percent;
      if (beat_taken || !rvalid) begin
        beat_taken = 1'b0;
        pick = choose_queue();
        if (pick >= 0)
          drive_beat(pick);
        else begin
          rvalid = 1'b0;
          rlast = 1'b0;
          rdata = {random_step(random_state), 96'd0};
        end
      end
    end
  end

endmodule
