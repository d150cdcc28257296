// Indigirka-AIU top-level testbench

`timescale 1ns/1ps

module aiu_tb;

  import aiu_tb_pkg::*;

  // clocks and resets
  logic         clk_core;
  logic         clk_reg;
  logic         rst_core_n;
  logic         rst_reg_n;
  real          core_period_ns;
  longint       core_cycle;

  // rasterizer input
  logic         rast_valid;
  logic         rast_ready;
  logic         rast_first;
  logic [63:0]  rast_quad;
  logic [9:0]   rast_tile_x;
  logic [9:0]   rast_tile_y;

  // shader-core output
  logic         out_valid;
  logic         out_ready;
  logic [191:0] out_data;
  logic         out_last;

  // AXI4 read
  logic         axi_arvalid;
  logic         axi_arready;
  logic [39:0]  axi_araddr;
  logic [3:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [127:0] axi_rdata;
  logic [3:0]   axi_rid;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  // register port
  logic         reg_req;
  logic         reg_we;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  // scan, held off in functional mode
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  aiu dut (
    .clk_core    (clk_core),
    .clk_reg     (clk_reg),
    .rst_core_n  (rst_core_n),
    .rst_reg_n   (rst_reg_n),
    .rast_valid  (rast_valid),
    .rast_ready  (rast_ready),
    .rast_first  (rast_first),
    .rast_quad   (rast_quad),
    .rast_tile_x (rast_tile_x),
    .rast_tile_y (rast_tile_y),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_last    (out_last),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arid    (axi_arid),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rid     (axi_rid),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  aiu_tb_rasterizer rasterizer (
    .clk    (clk_core),
    .valid  (rast_valid),
    .ready  (rast_ready),
    .first  (rast_first),
    .quad   (rast_quad),
    .tile_x (rast_tile_x),
    .tile_y (rast_tile_y)
  );

  aiu_tb_memory memory (
    .clk     (clk_core),
    .reset_n (rst_core_n),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .araddr  (axi_araddr),
    .arid    (axi_arid),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rdata   (axi_rdata),
    .rid     (axi_rid),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast)
  );

  aiu_tb_output_checker output_checker (
    .clk     (clk_core),
    .reset_n (rst_core_n),
    .valid   (out_valid),
    .ready   (out_ready),
    .data    (out_data),
    .last    (out_last)
  );

  aiu_tb_register_port register_port (
    .clk     (clk_reg),
    .reset_n (rst_reg_n),
    .req     (reg_req),
    .we      (reg_we),
    .addr    (reg_addr),
    .wdata   (reg_wdata),
    .ack     (reg_ack),
    .rdata   (reg_rdata)
  );

  aiu_tb_port_monitor port_monitor (
    .clk_core    (clk_core),
    .clk_reg     (clk_reg),
    .rst_core_n  (rst_core_n),
    .rst_reg_n   (rst_reg_n),
    .scan_mode   (scan_mode),
    .rast_ready  (rast_ready),
    .out_valid   (out_valid),
    .axi_arvalid (axi_arvalid),
    .axi_rready  (axi_rready),
    .reg_ack     (reg_ack)
  );

  // Bench state

  string  test_name;
  int     seed;
  int     bench_errors;
  bit     finishing;
  longint cycle_limit;
  longint test_start_cycle;

  initial begin
    clk_core = 1'b0;
    clk_reg = 1'b0;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    core_period_ns = 1.25;
    core_cycle = 0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    test_name = "";
    seed = 1;
    bench_errors = 0;
    finishing = 1'b0;
    cycle_limit = 400000;
    test_start_cycle = 0;
  end

  always @(posedge clk_core)
    core_cycle = core_cycle + 1;

  // recent rasterizer handshake, newest cycle in bit 0
  logic [15:0] rast_valid_history;
  logic [15:0] rast_ready_history;

  always @(posedge clk_core) begin
    rast_valid_history <= {rast_valid_history[14:0], rast_valid};
    rast_ready_history <= {rast_ready_history[14:0], rast_ready};
  end

  function automatic int total_errors();
    return bench_errors + rasterizer.errors + memory.errors + output_checker.errors +
           register_port.errors + port_monitor.errors;
  endfunction

  task automatic fail(input string message);
    bench_errors++;
    if (bench_errors <= 20) begin
      if (message.substr(0, test_name.len() - 1) == test_name)
        $display("ERROR %0.3f ns %s", $realtime, message);
      else
        $display("ERROR %0.3f ns %s: %s", $realtime, test_name, message);
    end
  endtask

  task automatic finish_bench();
    int total;
    finishing = 1'b1;
    total = total_errors();
    $display("%s: %0d core cycles, %0.1f us simulated", test_name, core_cycle, $realtime / 1000.0);
    $display("%s: errors: bench %0d, ports %0d, memory %0d, output %0d, registers %0d, rasterizer %0d",
             test_name, bench_errors, port_monitor.errors, memory.errors, output_checker.errors,
             register_port.errors, rasterizer.errors);
    $display("%s: reads: index %0d, vertex %0d, most outstanding %0d index and %0d vertex",
             test_name, memory.index_reads, memory.vertex_reads, memory.max_index_outstanding,
             memory.max_vertex_outstanding);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;

    // keep the caller from running on before the simulation stops
    #1;
  endtask

  // Watchdog and error limit
  always @(posedge clk_core) begin
    if (!finishing && core_cycle - test_start_cycle > cycle_limit) begin
      fail($sformatf("watchdog: %0d core cycles", cycle_limit));
      finish_bench();
    end
    if (!finishing && total_errors() >= 40) begin
      $display("%s: stopping after %0d errors", test_name, total_errors());
      finish_bench();
    end
  end

  // Cases

  logic [39:0] config_lines [0:6];

  // A missing file leaves the lines as they were, so they start as all ones
  task automatic read_case(input string name, output case_info_t info);
    info.name = name;
    foreach (config_lines[line])
      config_lines[line] = '1;
    $readmemh(case_file(name, "config"), config_lines);
    if (config_lines[6] === '1) begin
      fail($sformatf("cannot read %s; the case is needed by this run", case_file(name, "config")));
      finish_bench();
    end
    info.attr_count = int'(config_lines[0]);
    info.index_base = config_lines[1];
    info.vertex_base = config_lines[2];
    info.tile_count = int'(config_lines[3]);
    info.pixel_count = int'(config_lines[4]);
    info.triangle_count = int'(config_lines[5]);
    info.vertex_count = int'(config_lines[6]);
    if (info.attr_count < 1 || info.attr_count > 12 || info.tile_count < 1 ||
        info.tile_count > MAX_TILES || info.pixel_count < 1 || info.pixel_count > MAX_PIXELS ||
        info.triangle_count < 1 || info.triangle_count > MAX_TRIANGLES ||
        info.vertex_count < 1 || info.vertex_count > MAX_VERTICES) begin
      fail($sformatf("case %s has a configuration this bench cannot hold", name));
      finish_bench();
    end
    $display("case %s: N=%0d, %0d tiles, %0d pixels, %0d triangles, %0d vertices, bases %h %h",
             name, info.attr_count, info.tile_count, info.pixel_count, info.triangle_count,
             info.vertex_count, info.index_base, info.vertex_base);
  endtask

  task automatic prepare(input case_info_t info, input int region);
    memory.load_case(region, info, info.index_base, info.vertex_base);
    rasterizer.load(info);
    output_checker.load_expected(0, info, info.attr_count);
  endtask

  // Register access

  task automatic reg_write(input logic [7:0] address, input logic [31:0] value);
    register_port.reg_write(address, value);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    register_port.reg_read(address, value);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] want,
                                 input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== want)
      fail($sformatf("%s: register %h read %h, expected %h", what, address, value, want));
  endtask

  task automatic configure(input int attr_count, input logic [39:0] index_base,
                           input logic [39:0] vertex_base);
    reg_write(REGISTER_ATTR_COUNT, attr_count);
    reg_write(REGISTER_INDEX_BASE_LO, index_base[31:0]);
    reg_write(REGISTER_INDEX_BASE_HI, {24'd0, index_base[39:32]});
    reg_write(REGISTER_VERTEX_BASE_LO, vertex_base[31:0]);
    reg_write(REGISTER_VERTEX_BASE_HI, {24'd0, vertex_base[39:32]});
  endtask

  task automatic configure_case(input case_info_t info);
    configure(info.attr_count, info.index_base, info.vertex_base);
  endtask

  task automatic wait_idle(input string label);
    logic [31:0] status;
    int          polls;
    polls = 0;
    forever begin
      reg_read(REGISTER_STATUS, status);
      polls++;
      if (status[STATUS_IDLE])
        break;
      if (polls >= 1500) begin
        fail($sformatf("%s: IDLE still 0 after %0d status reads (STATUS %h)", label, polls,
                       status));
        finish_bench();
      end
    end
    if (status[STATUS_CONFIG_WAITING])
      fail($sformatf("%s: IDLE and CONFIG_WAITING both read 1", label));
  endtask

  // Expect a configuration write not yet applied
  task automatic expect_waiting(input string label);
    logic [31:0] status;
    reg_read(REGISTER_STATUS, status);
    if (status[STATUS_IDLE] || !status[STATUS_CONFIG_WAITING])
      fail($sformatf("%s: STATUS %h, expected IDLE 0 and CONFIG_WAITING 1", label, status));
  endtask

  // Resets

  task automatic core_reset(input int cycles);
    @(negedge clk_core);
    #(core_period_ns * 0.3);
    rst_core_n = 1'b0;
    #(core_period_ns * cycles);
    rst_core_n = 1'b1;
    $display("%0.3f ns: core reset of %0d cycles released", $realtime, cycles);
  endtask

  task automatic reg_reset_pulse(input int cycles);
    rst_reg_n = 1'b0;
    #(5.0 * cycles);
    rst_reg_n = 1'b1;
    $display("%0.3f ns: register reset of %0d cycles released", $realtime, cycles);
  endtask

  task automatic reg_reset(input int cycles);
    @(posedge clk_reg);
    #0.7;
    reg_reset_pulse(cycles);
  endtask

  // Phases

  task automatic begin_phase(input bit either_set);
    memory.begin_phase();
    output_checker.begin_phase(either_set);
    rasterizer.begin_pass();
  endtask

  // Tiles that a pass does not send must produce nothing
  task automatic forbid_tiles(input int first_tile, input int count);
    for (int tile = first_tile; tile < first_tile + count; tile++)
      output_checker.set_tile_state(rasterizer.origin_x(tile), rasterizer.origin_y(tile),
                                    TILE_FORBIDDEN);
    output_checker.refresh_required();
  endtask

  task automatic send_tiles(input int first_tile, input int count);
    fork
      rasterizer.send_tiles(first_tile, count);
    join_none
  endtask

  // Classify the tiles of a pass at the end of a core reset
  task automatic classify_tiles(input int first_tile, input int count);
    int         accepted;
    int         state;
    logic [9:0] x;
    logic [9:0] y;
    for (int tile = first_tile; tile < first_tile + count; tile++) begin
      accepted = rasterizer.tile_accepted[tile];
      x = rasterizer.origin_x(tile);
      y = rasterizer.origin_y(tile);
      state = output_checker.state_of_tile(x, y);
      if (accepted > 0 && accepted < 256)
        output_checker.set_tile_state(x, y, TILE_FORBIDDEN);
      else if (accepted >= 256 && state == TILE_REQUIRED)
        output_checker.set_tile_state(x, y, TILE_OPTIONAL);
    end
    output_checker.refresh_required();
    $display("%0.3f ns: after the reset %0d pixels are required, %0d of them arrived", $realtime,
             output_checker.required_total, output_checker.required_received);
  endtask

  // Wait for the required pixels; an idle block with pixels missing ends the wait early
  task automatic await_pixels(input string label);
    longint      last_beats;
    longint      last_change;
    logic [31:0] status;
    bit          asked;
    last_beats = -1;
    last_change = core_cycle;
    asked = 1'b0;
    while (output_checker.required_received < output_checker.required_total ||
           rasterizer.sending) begin
      repeat (8) @(posedge clk_core);
      if (output_checker.beats_received != last_beats || rasterizer.sending &&
          rasterizer.last_accept_cycle > rasterizer.cycle - 8) begin
        last_beats = output_checker.beats_received;
        last_change = core_cycle;
        asked = 1'b0;
      end else if (!asked && !rasterizer.sending && core_cycle - last_change > 4000) begin
        asked = 1'b1;
        reg_read(REGISTER_STATUS, status);
        if (status[STATUS_IDLE]) begin
          $display("%s: the block is idle with %0d of %0d required pixels", label,
                   output_checker.required_received, output_checker.required_total);
          break;
        end
      end else if (core_cycle - last_change > 30000) begin
        fail($sformatf("%s: no progress for 30000 cycles: %0d of %0d required pixels, %0d reads outstanding, rasterizer at tile %0d transfer %0d",
                       label, output_checker.required_received, output_checker.required_total,
                       memory.outstanding(), rasterizer.current_tile,
                       rasterizer.current_transfer));
        finish_bench();
      end
    end
  endtask

  task automatic end_phase(input string label);
    output_checker.end_phase(label);
  endtask

  // Send tiles, wait for every pixel and for IDLE, and check the phase
  task automatic run_pass(input string label, input int first_tile, input int count,
                          input int tile_count);
    begin_phase(1'b0);
    forbid_tiles(0, first_tile);
    forbid_tiles(first_tile + count, tile_count - first_tile - count);
    $display("%s: sending tiles %0d to %0d, %0d pixels expected", label, first_tile,
             first_tile + count - 1, output_checker.required_total);
    send_tiles(first_tile, count);
    await_pixels(label);
    wait_idle(label);
    end_phase(label);
  endtask

  function automatic int covered_quads(int first_tile, int count);
    int quads;
    quads = 0;
    for (int tile = first_tile; tile < first_tile + count; tile++)
      quads += rasterizer.covered_quads(tile);
    return quads;
  endfunction

  // Cycles between the out_last of two pixels of the phase, per pixel
  function automatic real cycles_per_pixel_between(int first, int last);
    return real'(output_checker.leave_cycle[last] - output_checker.leave_cycle[first]) /
           real'(last - first);
  endfunction

  task automatic check_counters(input string label, input int quads);
    logic [31:0] issues;
    logic [31:0] span;
    reg_read(REGISTER_PERF_ISSUES, issues);
    reg_read(REGISTER_PERF_SPAN, span);
    $display("%s: PERF_ISSUES %0d, PERF_SPAN %0d, %0d covered quads sent", label, issues, span,
             quads);
    if (quads < 65535 && issues != quads)
      fail($sformatf("%s: PERF_ISSUES %0d, expected %0d", label, issues, quads));
    if (span < issues || span > 65535)
      fail($sformatf("%s: PERF_SPAN %0d with %0d issues", label, span, issues));
  endtask

  // Runs

  task automatic run_workload();
    case_info_t info;
    int         pixels;
    int         first;
    int         last;
    read_case("workload", info);
    cycle_limit = 200000;
    memory.set_timing(16, 48, 100, 0, 1'b1);
    prepare(info, 0);
    configure_case(info);
    wait_idle("workload: configuration");
    run_pass("workload", 0, info.tile_count, info.tile_count);
    check_counters("workload", covered_quads(0, info.tile_count));

    pixels = output_checker.received;
    first = 1024;
    last = pixels - 1025;
    if (last - first < 64)
      fail($sformatf("workload: %0d pixels are too few for the throughput figure", pixels));
    else begin
      $display("workload: pixels %0d to %0d left in %0d cycles", first, last,
               output_checker.leave_cycle[last] - output_checker.leave_cycle[first]);
      $display("FIGURE cycles_per_pixel %0.3f", cycles_per_pixel_between(first, last));
    end
  endtask

  task automatic run_fills();
    case_info_t  info;
    logic [31:0] issues;
    logic [31:0] span;
    logic [31:0] status;
    logic [39:0] shared_address;
    int          shared_vertex;
    int          quads;
    int          reads_before;
    int          uses;
    int          first_triangle;
    read_case("fills", info);
    cycle_limit = 100000;
    memory.set_timing(1, 1, 100, 0, 1'b1);
    prepare(info, 0);
    configure_case(info);
    wait_idle("fills: configuration");

    // A and B at once, the 16 fills of C_k held, then back to back
    memory.hold_single_use_vertices(0, 16);
    run_pass("fills", 0, info.tile_count, info.tile_count);
    if (memory.release_cycle < 0)
      fail("fills: the held vertex reads were never released");
    quads = covered_quads(0, info.tile_count);
    reg_read(REGISTER_PERF_ISSUES, issues);
    reg_read(REGISTER_PERF_SPAN, span);
    $display("fills: PERF_ISSUES %0d, PERF_SPAN %0d, %0d covered quads, %0d vertex reads outstanding at most",
             issues, span, quads, memory.max_vertex_outstanding);
    if (issues != quads)
      fail($sformatf("fills: PERF_ISSUES %0d, expected %0d", issues, quads));
    if (span == 0)
      fail("fills: PERF_SPAN read 0");
    else begin
      $display("FIGURE issues_per_cycle %0.3f", real'(issues) / real'(span));
      if (span != issues)
        fail($sformatf("fills: %0d quads issued over %0d cycles, not on consecutive cycles",
                       issues, span));
    end

    // SLVERR on the first fill of a vertex that every triangle shares
    first_triangle = -1;
    for (int index = 0; index < 256 && first_triangle < 0; index++)
      if (rasterizer.quad_of(0, index) != 64'hFFFF_FFFF_FFFF_FFFF)
        for (int sample = 3; sample >= 0; sample--)
          if (rasterizer.quad_of(0, index)[16 * sample +: 16] != 16'hFFFF)
            first_triangle = int'(rasterizer.quad_of(0, index)[16 * sample +: 16]);
    shared_vertex = -1;
    for (int corner = 0; corner < 3 && shared_vertex < 0 && first_triangle >= 0; corner++) begin
      uses = 0;
      for (int triangle = 0; triangle < info.triangle_count; triangle++)
        for (int other = 0; other < 3; other++)
          if (memory.triangle_vertex(0, triangle, other) ==
              memory.triangle_vertex(0, first_triangle, corner))
            uses++;
      if (uses > 1)
        shared_vertex = int'(memory.triangle_vertex(0, first_triangle, corner));
    end
    if (shared_vertex < 0) begin
      fail("fills: no vertex is shared between triangles");
      finish_bench();
    end
    shared_address = memory.vertex_address(0, shared_vertex);
    reads_before = memory.reads_of(shared_address);
    reg_write(REGISTER_CONTROL, 32'd1);
    wait_idle("fills: INVALIDATE");
    memory.plan_error(shared_address, RESPONSE_SLVERR, 1'b1);
    begin_phase(1'b0);
    for (int triangle = 0; triangle < info.triangle_count; triangle++)
      for (int corner = 0; corner < 3; corner++)
        if (int'(memory.triangle_vertex(0, triangle, corner)) == shared_vertex)
          output_checker.excuse_triangle(triangle);
    $display("fills: SLVERR on the first fill of vertex %0d", shared_vertex);
    send_tiles(0, info.tile_count);
    await_pixels("fills: error on a waited fill");
    wait_idle("fills: error on a waited fill");
    end_phase("fills: error on a waited fill");
    reg_read(REGISTER_STATUS, status);
    if (!status[STATUS_VERTEX_ERROR])
      fail($sformatf("fills: STATUS %h after a failed fill, VERTEX_ERROR is 0", status));
    run_pass("fills: after the failed fill", 0, info.tile_count, info.tile_count);
    if (memory.reads_of(shared_address) < reads_before + 2)
      fail($sformatf("fills: vertex %0d was not read again after its failed fill", shared_vertex));

    // every fixed latency from 0 to 40 cycles, so that fills meet lookups and entry writes
    for (int latency = 0; latency <= 40; latency++) begin
      reg_write(REGISTER_CONTROL, 32'd1);
      wait_idle("fills: INVALIDATE");
      memory.set_timing(latency, latency, 100, 0, 1'b0);
      run_pass($sformatf("fills: latency %0d", latency), 0, info.tile_count, info.tile_count);
    end
    reg_read(REGISTER_STATUS, status);
    if (status[STATUS_VERTEX_ERROR] || status[STATUS_INDEX_ERROR])
      fail($sformatf("fills: STATUS %h after the latency sweep", status));
  endtask

  // Median cycles between the last pixels of consecutive quads, taken where the later quad is
  // wholly covered by one triangle; stalls on index misses then fall out of the figure
  function automatic real median_full_quad_cycles(int first_tile, int count);
    bit          full_quad [logic [31:0]];
    logic [63:0] quad;
    logic [15:0] x;
    logic [15:0] y;
    logic [31:0] run_quad;
    logic [31:0] this_quad;
    int          run_length;
    longint      run_end;
    longint      previous_end;
    longint      deltas [$];
    for (int tile = first_tile; tile < first_tile + count; tile++)
      for (int index = 0; index < 256; index++) begin
        quad = rasterizer.quad_of(tile, index);
        x = 16'(32 * rasterizer.origin_x(tile) + 2 * (index % 16));
        y = 16'(32 * rasterizer.origin_y(tile) + 2 * (index / 16));
        if (quad[15:0] != 16'hFFFF && quad[15:0] == quad[31:16] && quad[15:0] == quad[47:32] &&
            quad[15:0] == quad[63:48])
          full_quad[{1'b0, y[15:1], 1'b0, x[15:1]}] = 1'b1;
      end
    run_quad = '1;
    run_length = 0;
    run_end = -1;
    previous_end = -1;
    for (int index = 0; index <= output_checker.received; index++) begin
      if (index < output_checker.received)
        this_quad = {1'b0, output_checker.leave_key[index][31:17], 1'b0,
                     output_checker.leave_key[index][15:1]};
      if (index == output_checker.received || this_quad != run_quad) begin
        if (run_length == 4 && full_quad.exists(run_quad) && previous_end >= 0)
          deltas.push_back(run_end - previous_end);
        if (run_length > 0)
          previous_end = run_end;
        run_quad = this_quad;
        run_length = 0;
      end
      if (index < output_checker.received) begin
        run_length++;
        run_end = output_checker.leave_cycle[index];
      end
    end
    if (deltas.size() == 0)
      return -1.0;
    deltas.sort();
    return real'(deltas[deltas.size() / 2]);
  endfunction

  // Read the default of LANES from the design's top file. The bench may neither set the design's
  // parameters nor reach into dut, and a gate netlist keeps no parameters.
  function automatic int design_lanes();
    int    file;
    string line;
    string name;
    int    value;
    value = 0;
    file = $fopen(DESIGN_TOP_FILE, "r");
    if (file == 0)
      return 0;
    while (value == 0 && $fgets(line, file) != 0)
      if ($sscanf(line, " parameter int %s = %d", name, value) != 2 || name != "LANES")
        value = 0;
    $fclose(file);
    return value;
  endfunction

  // Steady cycles of a fully covered quad, whose one group has E = 4N evaluations
  function automatic int full_quad_bound(int attr_count, int lanes);
    int cost;
    cost = 3 * ((4 * attr_count + lanes - 1) / lanes);
    return (cost > 8) ? cost : 8;
  endfunction

  task automatic run_lanes();
    string      names [4];
    string      listed_misses [int];
    bit         attr_measured [int];
    case_info_t info;
    int         tiles;
    int         lanes;
    int         bound;
    real        measured;
    names = '{"attr1", "attr3", "workload", "attr12"};
    cycle_limit = 300000;

    // list the N values whose median stays above the bound, each with its cause (none stands)

    // take the lane count of the design under test
    lanes = design_lanes();
    if (lanes < 1) begin
      fail($sformatf("lanes: no default of LANES found in %s, so the bounds are unknown",
                     DESIGN_TOP_FILE));
      finish_bench();
    end
    $display("lanes: LANES = %0d, the default in %s", lanes, DESIGN_TOP_FILE);

    memory.set_timing(16, 48, 100, 0, 1'b1);
    foreach (names[n]) begin
      read_case(names[n], info);
      tiles = (info.tile_count < 2) ? info.tile_count : 2;
      memory.clear();
      prepare(info, 0);
      configure_case(info);
      wait_idle({"lanes: ", names[n]});
      memory.index_inside_burst = info.attr_count > 8;
      memory.index_inside_count = 0;
      run_pass({"lanes: ", names[n]}, 0, tiles, info.tile_count);
      if (memory.index_inside_burst) begin
        $display("lanes: %0d index beats placed between beats 1 and 2 of a vertex burst",
                 memory.index_inside_count);
        if (memory.index_inside_count == 0)
          fail("lanes: no index beat could be placed inside a vertex burst");
        memory.index_inside_burst = 1'b0;
      end

      // measure against max(8, 3*ceil(4N/LANES))
      bound = full_quad_bound(info.attr_count, lanes);
      measured = median_full_quad_cycles(0, tiles);
      if (measured < 0) begin
        fail($sformatf("lanes: %s has no fully covered quad to measure", names[n]));
        continue;
      end
      attr_measured[info.attr_count] = 1'b1;
      $display("lanes: N=%0d, %0.1f cycles a fully covered quad (median), bound max(8, 3*ceil(4N/LANES)) = %0d at LANES = %0d",
               info.attr_count, measured, bound, lanes);
      $display("FIGURE cycles_per_quad_n%0d %0.1f", info.attr_count, measured);

      // judge the median, allowing the listed misses
      if (listed_misses.exists(info.attr_count)) begin
        if (measured <= bound)
          fail($sformatf("lanes: N=%0d meets its bound of %0d with %0.1f cycles but is listed as a miss; remove it from the list",
                         info.attr_count, bound, measured));
        else
          $display("lanes: N=%0d misses its bound by %0.1f cycles, listed: %s", info.attr_count,
                   measured - bound, listed_misses[info.attr_count]);
      end else if (measured > bound)
        fail($sformatf("lanes: N=%0d takes %0.1f cycles a fully covered quad, over its bound of %0d",
                       info.attr_count, measured, bound));
      else
        $display("lanes: N=%0d meets its bound", info.attr_count);
    end

    // fail a listed N that no case measured
    foreach (listed_misses[count])
      if (!attr_measured.exists(count))
        fail($sformatf("lanes: N=%0d is listed as a miss but was not measured; remove it from the list",
                       count));
  endtask

  // Check that every core port offers a transfer in the first cycle after a reset
  task automatic check_first_cycle(input string label);
    @(posedge clk_core);
    if (!rast_valid || !out_ready || !axi_arready)
      fail($sformatf("%s: not every port offered a transfer in the first cycle after the reset",
                     label));
  endtask

  task automatic run_core_reset();
    case_info_t  work;
    case_info_t  dense;
    case_info_t  multi;
    int          tiles;
    logic [31:0] status;
    longint      release_cycle;
    int          waited;
    int          stall_checks;
    read_case("workload", work);
    read_case("small", dense);
    read_case("frame_b", multi);
    cycle_limit = 300000;
    memory.set_timing(16, 48, 100, 0, 1'b1);
    prepare(work, 0);
    configure_case(work);
    wait_idle("core_reset: configuration");
    tiles = (work.tile_count < 3) ? work.tile_count : 3;

    // reset in mid-tile while the rasterizer keeps sending
    begin_phase(1'b0);
    forbid_tiles(tiles, work.tile_count - tiles);
    send_tiles(0, tiles);
    wait (rasterizer.current_tile == 1 && rasterizer.current_transfer >= 101);
    $display("core_reset: reset at tile 1 transfer %0d", rasterizer.current_transfer);
    fork
      reg_read(REGISTER_STATUS, status);
      core_reset(8);
    join
    release_cycle = core_cycle;
    classify_tiles(0, tiles);
    check_first_cycle("core_reset mid-tile");
    await_pixels("core_reset mid-tile");
    wait_idle("core_reset mid-tile");
    end_phase("core_reset mid-tile");
    if (rasterizer.last_accept_cycle - release_cycle < 0)
      fail("core_reset: no transfer accepted after the reset");

    // short reset while idle, with a status read across it
    fork
      reg_read(REGISTER_STATUS, status);
      core_reset(4);
    join
    wait_idle("core_reset short");

    // reset with reads outstanding, in a tile of many small triangles
    memory.clear();
    prepare(dense, 0);
    configure_case(dense);
    wait_idle("core_reset: small configuration");
    memory.set_timing(120, 200, 100, 0, 1'b1);
    begin_phase(1'b0);
    forbid_tiles(1, dense.tile_count - 1);
    send_tiles(0, 1);
    waited = 0;
    while (memory.outstanding() < 3 && waited < 40000) begin
      @(posedge clk_core);
      waited++;
    end
    if (memory.outstanding() < 3) begin
      fail("core_reset: three reads were never outstanding");
      finish_bench();
    end
    $display("core_reset: reset with %0d reads outstanding", memory.outstanding());
    core_reset(6);
    memory.set_timing(16, 48, 100, 0, 1'b1);
    classify_tiles(0, 1);
    await_pixels("core_reset with reads outstanding");
    wait_idle("core_reset with reads outstanding");
    end_phase("core_reset with reads outstanding");
    run_pass("core_reset: configuration kept after reads were cut", 0, 1, dense.tile_count);
    reg_read(REGISTER_STATUS, status);
    if (status[STATUS_VERTEX_ERROR] || status[STATUS_INDEX_ERROR])
      fail($sformatf("core_reset: STATUS %h shows errors", status));

    // reset while a pixel of several beats is leaving
    memory.clear();
    prepare(multi, 0);
    configure_case(multi);
    wait_idle("core_reset: multi-beat configuration");
    begin_phase(1'b0);
    forbid_tiles(1, multi.tile_count - 1);
    send_tiles(0, 1);
    wait (output_checker.beat_count > 0);

    // stall the next beat, which must stay in place through the first edges of the reset
    output_checker.hold_ready = 1'b1;
    waited = 0;
    do begin
      @(negedge clk_core);
      #(core_period_ns * 0.1);
      waited++;
    end while (!(out_valid && !out_ready) && waited < 200);
    stall_checks = output_checker.reset_stall_checks;
    core_reset(6);
    output_checker.hold_ready = 1'b0;
    if (output_checker.reset_stall_checks - stall_checks < 3)
      fail($sformatf("core_reset: a stalled beat was checked at %0d edges of the reset, not 3",
                     output_checker.reset_stall_checks - stall_checks));
    if (output_checker.discarded_partial == 0)
      fail("core_reset: the reset did not cut a pixel");
    classify_tiles(0, 1);
    await_pixels("core_reset mid-pixel");
    wait_idle("core_reset mid-pixel");
    end_phase("core_reset mid-pixel");
    run_pass("core_reset: configuration kept", 0, 1, multi.tile_count);

    // core reset after a register reset leaves no configuration to apply
    reg_reset(6);
    expect_register(REGISTER_ATTR_COUNT, 32'd1, "core_reset: ATTR_COUNT after a register reset");
    core_reset(6);
    begin_phase(1'b0);
    send_tiles(0, 1);
    repeat (2000) @(posedge clk_core);
    if (rasterizer.pass_accepted != 0)
      fail($sformatf("core_reset: %0d transfers accepted with no configuration applied",
                     rasterizer.pass_accepted));
    rasterizer.stop();
    configure_case(multi);
    wait_idle("core_reset: configuration written again");
    run_pass("core_reset: after writing the configuration", 0, 1, multi.tile_count);

    // scan_mode bypasses the synchronizer, so the ports clear at the first edge of the reset
    begin_phase(1'b0);
    forbid_tiles(1, multi.tile_count - 1);
    send_tiles(0, 1);
    wait (rasterizer.current_tile == 0 && rasterizer.current_transfer >= 101);
    $display("core_reset: reset with scan_mode high at tile 0 transfer %0d",
             rasterizer.current_transfer);
    scan_mode = 1'b1;
    @(negedge clk_core);
    #(core_period_ns * 0.3);
    rst_core_n = 1'b0;
    @(posedge clk_core);
    #(core_period_ns * 0.1);
    if (rast_ready || axi_rready)
      fail($sformatf("core_reset: rast_ready %b and axi_rready %b after the first edge of a reset with scan_mode high",
                     rast_ready, axi_rready));
    #(core_period_ns * 6);
    rst_core_n = 1'b1;

    // lower scan_mode only once the synchronizer has caught up
    repeat (4) @(posedge clk_core);
    #(core_period_ns * 0.1);
    scan_mode = 1'b0;
    classify_tiles(0, 1);
    await_pixels("core_reset in scan mode");
    wait_idle("core_reset in scan mode");
    end_phase("core_reset in scan mode");
    run_pass("core_reset: after a reset in scan mode", 0, 1, multi.tile_count);
  endtask

  task automatic run_reg_reset();
    case_info_t  work;
    logic [39:0] other_index;
    logic [39:0] other_vertex;
    logic [39:0] far;
    logic [31:0] value;
    logic [7:0]  address [3];
    logic [31:0] new_value [3];
    string       register_name [3];
    int          delays [6];
    int          tiles;
    int          which;
    int          old_reads;
    int          new_reads;
    string       outcome;
    read_case("workload", work);
    cycle_limit = 300000;
    tiles = (work.tile_count < 3) ? work.tile_count : 3;

    // three copies: the original, one at another INDEX_BASE_HI, one at another VERTEX_BASE_LO
    other_index = work.index_base ^ 40'h10_0000_0000;
    other_vertex = work.vertex_base ^ 40'h00_0100_0000;
    far = 40'h80_0000_0000;
    memory.set_timing(16, 48, 100, 0, 1'b1);
    memory.clear();
    memory.load_case(0, work, work.index_base, work.vertex_base);
    memory.load_case(1, work, other_index, work.vertex_base ^ far);
    memory.load_case(2, work, work.index_base ^ far, other_vertex);
    memory.allow_attr_count(0, 3);
    memory.allow_attr_count(1, 3);
    memory.allow_attr_count(2, 3);
    rasterizer.load(work);
    output_checker.load_expected(0, work, work.attr_count);
    configure_case(work);
    wait_idle("reg_reset: configuration");

    // register reset in mid-traffic, across a status read
    begin_phase(1'b0);
    forbid_tiles(tiles, work.tile_count - tiles);
    send_tiles(0, tiles);
    wait (rasterizer.current_tile == 1 && rasterizer.current_transfer >= 50);
    fork
      reg_read(REGISTER_STATUS, value);
      begin
        wait (reg_req);
        @(posedge clk_reg);
        #0.7;
        reg_reset_pulse(6);
        expect_register(REGISTER_ID, BLOCK_ID, "reg_reset: first access after the reset");
      end
    join
    expect_register(REGISTER_ATTR_COUNT, 32'd1, "reg_reset: ATTR_COUNT reset value");
    expect_register(REGISTER_INDEX_BASE_LO, 32'd0, "reg_reset: INDEX_BASE_LO reset value");
    expect_register(REGISTER_INDEX_BASE_HI, 32'd0, "reg_reset: INDEX_BASE_HI reset value");
    expect_register(REGISTER_VERTEX_BASE_LO, 32'd0, "reg_reset: VERTEX_BASE_LO reset value");
    expect_register(REGISTER_VERTEX_BASE_HI, 32'd0, "reg_reset: VERTEX_BASE_HI reset value");
    expect_register(REGISTER_CONTROL, 32'd0, "reg_reset: CONTROL reset value");
    await_pixels("reg_reset in mid-traffic");
    wait_idle("reg_reset in mid-traffic");
    end_phase("reg_reset in mid-traffic");
    if (memory.region_index_reads[1] != 0 || memory.region_vertex_reads[2] != 0)
      fail("reg_reset: reads left the programmed buffers");

    // register reset at each phase of a configuration transfer
    address = '{REGISTER_ATTR_COUNT, REGISTER_VERTEX_BASE_LO, REGISTER_INDEX_BASE_HI};
    new_value = '{32'd3, other_vertex[31:0], {24'd0, other_index[39:32]}};
    register_name = '{"ATTR_COUNT", "VERTEX_BASE_LO", "INDEX_BASE_HI"};
    delays = '{2, 3, 4, 5, 7, 10};
    output_checker.load_expected(1, work, 3);
    foreach (delays[s]) begin
      which = s % 3;
      configure_case(work);
      wait_idle("reg_reset: old configuration");
      begin_phase(which == 0);
      forbid_tiles(1, work.tile_count - 1);
      fork
        reg_write(address[which], new_value[which]);
        begin
          wait (reg_req);
          repeat (delays[s]) @(negedge clk_reg);
          #0.7;
          reg_reset_pulse(5);
          expect_register(REGISTER_ID, BLOCK_ID, "reg_reset: first access after the reset");
        end
      join
      expect_register(REGISTER_ATTR_COUNT, 32'd1, "reg_reset: ATTR_COUNT reset value");
      expect_register(REGISTER_VERTEX_BASE_LO, 32'd0, "reg_reset: VERTEX_BASE_LO reset value");
      wait_idle("reg_reset: after the reset");
      send_tiles(0, 1);
      await_pixels("reg_reset in a transfer");
      wait_idle("reg_reset in a transfer");
      end_phase($sformatf("reg_reset %s, %0d cycles after reg_req", register_name[which],
                          delays[s]));

      if (memory.region_vertex_reads[1] != 0 || memory.region_index_reads[2] != 0)
        fail("reg_reset: reads from a copy that no configuration names");
      if (which == 0) begin
        outcome = output_checker.set_matches[0] ? "old" :
                  output_checker.set_matches[1] ? "new" : "mixed";
      end else begin
        old_reads = (which == 1) ? memory.region_vertex_reads[0] : memory.region_index_reads[0];
        new_reads = (which == 1) ? memory.region_vertex_reads[2] : memory.region_index_reads[1];
        outcome = (old_reads > 0 && new_reads > 0) ? "mixed" : new_reads > 0 ? "new" : "old";
        if (which == 1 && memory.region_index_reads[1] != 0 ||
            which == 2 && memory.region_vertex_reads[2] != 0)
          outcome = "mixed";
      end
      $display("reg_reset: %s written, register reset %0d cycles after reg_req rose: %s configuration",
               register_name[which], delays[s], outcome);
      if (outcome == "mixed")
        fail($sformatf("reg_reset: %s, reset %0d cycles after reg_req: the core mixed two configurations",
                       register_name[which], delays[s]));
    end

    // scan_mode bypasses the synchronizer, so reg_ack clears at the first edge of the reset
    scan_mode = 1'b1;
    fork
      reg_read(REGISTER_ID, value);
      begin
        wait (reg_ack);
        #0.7;
        rst_reg_n = 1'b0;
        @(posedge clk_reg);
        #0.7;
        if (reg_ack)
          fail("reg_reset: reg_ack high after the first edge of a reset with scan_mode high");
        #(5.0 * 5);
        rst_reg_n = 1'b1;
        $display("%0.3f ns: register reset with scan_mode high released", $realtime);

        // lower scan_mode only once the synchronizer has caught up
        repeat (4) @(posedge clk_reg);
        #0.7;
        scan_mode = 1'b0;
      end
    join
    expect_register(REGISTER_ID, BLOCK_ID, "reg_reset: first access after a reset in scan mode");
    expect_register(REGISTER_ATTR_COUNT, 32'd1, "reg_reset: ATTR_COUNT after a reset in scan mode");
    expect_register(REGISTER_INDEX_BASE_LO, 32'd0,
                    "reg_reset: INDEX_BASE_LO after a reset in scan mode");
    configure_case(work);
    wait_idle("reg_reset: configuration after a reset in scan mode");
    run_pass("reg_reset: after a reset in scan mode", 0, 1, work.tile_count);
  endtask

  task automatic run_config();
    case_info_t  frame_a;
    case_info_t  frame_b;
    logic [31:0] status;
    realtime     last_pixel_time;
    read_case("frame_a", frame_a);
    read_case("frame_b", frame_b);
    cycle_limit = 300000;
    memory.set_timing(16, 48, 100, 0, 1'b1);
    memory.clear();
    memory.load_case(0, frame_a, frame_a.index_base, frame_a.vertex_base);
    memory.load_case(1, frame_b, frame_b.index_base, frame_b.vertex_base);

    // writes during a core reset wait for the core
    @(negedge clk_core);
    #(core_period_ns * 0.3);
    rst_core_n = 1'b0;
    configure_case(frame_a);
    expect_waiting("config: written during a core reset");
    expect_waiting("config: written during a core reset");
    rst_core_n = 1'b1;
    wait_idle("config: frame_a configuration");

    // frame_a, then frame_b after IDLE
    rasterizer.load(frame_a);
    output_checker.load_expected(0, frame_a, frame_a.attr_count);
    run_pass("config: frame_a", 0, frame_a.tile_count, frame_a.tile_count);
    reg_write(REGISTER_ATTR_COUNT, frame_b.attr_count);
    expect_waiting("config: after the first write");
    reg_write(REGISTER_INDEX_BASE_LO, frame_b.index_base[31:0]);
    reg_write(REGISTER_INDEX_BASE_HI, {24'd0, frame_b.index_base[39:32]});
    reg_write(REGISTER_VERTEX_BASE_LO, frame_b.vertex_base[31:0]);
    reg_write(REGISTER_VERTEX_BASE_HI, {24'd0, frame_b.vertex_base[39:32]});
    expect_waiting("config: after the last write");
    wait_idle("config: frame_b configuration");
    memory.enable_region(0, 1'b0);
    rasterizer.load(frame_b);
    output_checker.load_expected(0, frame_b, frame_b.attr_count);
    run_pass("config: frame_b", 0, frame_b.tile_count, frame_b.tile_count);
    memory.enable_region(0, 1'b1);

    // a write while frame_a is in flight waits until the core is idle
    configure_case(frame_a);
    wait_idle("config: frame_a again");
    memory.enable_region(1, 1'b0);
    rasterizer.load(frame_a);
    output_checker.load_expected(0, frame_a, frame_a.attr_count);
    begin_phase(1'b0);
    $display("config: frame_a with frame_b written while its tiles are in flight");
    rasterizer.send_tiles(0, frame_a.tile_count);
    output_checker.hold_ready = 1'b1;
    configure_case(frame_b);
    repeat (3)
      expect_waiting("config: written while tiles are in flight");
    rasterizer.load(frame_b);
    rasterizer.begin_pass();
    send_tiles(0, frame_b.tile_count);
    repeat (200) @(posedge clk_core);
    if (rasterizer.pass_accepted != 0)
      fail("config: a frame_b transfer was accepted while frame_a was in flight");
    output_checker.hold_ready = 1'b0;
    wait (output_checker.required_received == output_checker.required_total ||
          core_cycle > cycle_limit - 100);
    last_pixel_time = $realtime;
    end_phase("config: frame_a with a write in flight");
    if (rasterizer.first_accept_cycle >= 0 && rasterizer.first_accept_time <= last_pixel_time)
      fail("config: frame_b tiles were accepted before frame_a had left");
    memory.enable_region(1, 1'b1);
    memory.enable_region(0, 1'b0);
    output_checker.load_expected(0, frame_b, frame_b.attr_count);
    output_checker.begin_phase(1'b0);
    await_pixels("config: frame_b after the held write");
    wait_idle("config: frame_b after the held write");
    end_phase("config: frame_b after the held write");
  endtask

  task automatic run_errors();
    case_info_t  info;
    int          tiles;
    int          triangles [$];
    bit          seen [int];
    logic [31:0] key;
    int          triangle;
    logic [39:0] vertex_targets [$];
    logic [39:0] pair_targets [$];
    int          vertex_numbers [$];
    int          pair_numbers [$];
    logic [31:0] status;
    logic [447:0] pixel;
    read_case("attr3", info);
    cycle_limit = 300000;
    tiles = (info.tile_count < 2) ? info.tile_count : 2;
    memory.set_timing(16, 48, 100, 0, 1'b1);
    prepare(info, 0);
    configure_case(info);
    wait_idle("errors: configuration");

    // targets from the triangles of tile 0, in the order their pixels are listed
    for (int index = 0; index < info.pixel_count; index++) begin
      pixel = output_checker.expected0[index];
      if (pixel[447:437] == 11'(rasterizer.origin_y(0)) &&
          pixel[431:421] == 11'(rasterizer.origin_x(0)))
        if (!seen.exists(int'(pixel[415:400]))) begin
          seen[int'(pixel[415:400])] = 1'b1;
          triangles.push_back(int'(pixel[415:400]));
        end
    end
    if (triangles.size() < 4) begin
      fail($sformatf("errors: tile 0 has %0d triangles, 4 are needed", triangles.size()));
      finish_bench();
    end
    vertex_numbers.push_back(int'(memory.triangle_vertex(0, triangles[triangles.size() / 5], 1)));
    vertex_numbers.push_back(int'(memory.triangle_vertex(0, triangles[3 * triangles.size() / 5], 0)));
    pair_numbers.push_back(triangles[2 * triangles.size() / 5] / 2);
    pair_numbers.push_back(triangles[4 * triangles.size() / 5] / 2);
    if (vertex_numbers[1] == vertex_numbers[0])
      void'(vertex_numbers.pop_back());
    if (pair_numbers[1] == pair_numbers[0])
      void'(pair_numbers.pop_back());
    foreach (vertex_numbers[v]) begin
      vertex_targets.push_back(memory.vertex_address(0, vertex_numbers[v]));
      memory.plan_error(vertex_targets[v], v == 0 ? RESPONSE_SLVERR : RESPONSE_DECERR, v == 0);
    end
    foreach (pair_numbers[p]) begin
      pair_targets.push_back(memory.pair_address(0, 2 * pair_numbers[p]));
      memory.plan_error(pair_targets[p], p == 0 ? RESPONSE_DECERR : RESPONSE_SLVERR, 1'b1);
    end

    // pass with the errors; pixels of triangles that used failed data are excused
    begin_phase(1'b0);
    forbid_tiles(tiles, info.tile_count - tiles);
    for (int t = 0; t < info.triangle_count; t++)
      for (int corner = 0; corner < 3; corner++)
        foreach (vertex_numbers[v])
          if (int'(memory.triangle_vertex(0, t, corner)) == vertex_numbers[v])
            output_checker.excuse_triangle(t);
    foreach (pair_numbers[p]) begin
      output_checker.excuse_triangle(2 * pair_numbers[p]);
      output_checker.excuse_triangle(2 * pair_numbers[p] + 1);
    end
    $display("errors: failing vertices %p and index pairs %p", vertex_numbers, pair_numbers);
    send_tiles(0, tiles);
    await_pixels("errors: pass with failed reads");
    wait_idle("errors: pass with failed reads");
    end_phase("errors: pass with failed reads");
    if (memory.errors_injected != vertex_numbers.size() + pair_numbers.size())
      fail($sformatf("errors: %0d error responses given, %0d planned", memory.errors_injected,
                     vertex_numbers.size() + pair_numbers.size()));
    reg_read(REGISTER_STATUS, status);
    if (!status[STATUS_VERTEX_ERROR] || !status[STATUS_INDEX_ERROR])
      fail($sformatf("errors: STATUS %h after failed reads, expected both error bits", status));

    // the failed slots and pairs are read again, so every pixel is exact now
    run_pass("errors: repeat pass", 0, tiles, info.tile_count);
    foreach (vertex_targets[v])
      if (memory.reads_of(vertex_targets[v]) < 2)
        fail($sformatf("errors: vertex at %h was not read again after its error",
                       vertex_targets[v]));
    foreach (pair_targets[p])
      if (memory.reads_of(pair_targets[p]) < 2)
        fail($sformatf("errors: index pair at %h was not read again after its error",
                       pair_targets[p]));
    reg_read(REGISTER_STATUS, status);
    if (!status[STATUS_VERTEX_ERROR] || !status[STATUS_INDEX_ERROR])
      fail($sformatf("errors: STATUS %h, the error bits did not stay set", status));

    // a core reset clears both bits
    core_reset(6);
    wait_idle("errors: after a core reset");
    reg_read(REGISTER_STATUS, status);
    if (status[STATUS_VERTEX_ERROR] || status[STATUS_INDEX_ERROR])
      fail($sformatf("errors: STATUS %h after a core reset", status));

    // an applied configuration clears them too
    memory.plan_error(vertex_targets[0], RESPONSE_SLVERR, 1'b0);
    begin_phase(1'b0);
    forbid_tiles(1, info.tile_count - 1);
    for (int t = 0; t < info.triangle_count; t++)
      for (int corner = 0; corner < 3; corner++)
        if (int'(memory.triangle_vertex(0, t, corner)) == vertex_numbers[0])
          output_checker.excuse_triangle(t);
    send_tiles(0, 1);
    await_pixels("errors: one failed vertex read");
    wait_idle("errors: one failed vertex read");
    end_phase("errors: one failed vertex read");
    reg_read(REGISTER_STATUS, status);
    if (!status[STATUS_VERTEX_ERROR] || status[STATUS_INDEX_ERROR])
      fail($sformatf("errors: STATUS %h after one failed vertex read", status));
    reg_write(REGISTER_CONTROL, 32'd1);
    wait_idle("errors: after INVALIDATE");
    reg_read(REGISTER_STATUS, status);
    if (status[STATUS_VERTEX_ERROR] || status[STATUS_INDEX_ERROR])
      fail($sformatf("errors: STATUS %h after an applied configuration", status));
  endtask

  // First quad of a case tile that one triangle covers wholly, or -1
  function automatic int whole_quad(int tile, int triangle);
    for (int index = 0; index < 256; index++)
      if (rasterizer.quad_of(tile, index) == {4{16'(triangle)}})
        return index;
    return -1;
  endfunction

  task automatic run_index_refill();
    case_info_t   info;
    int           chosen [2];
    int           case_tile [3];
    int           quad [3];
    int           whole_tiles [$];
    logic [9:0]   origin_x [3];
    logic [9:0]   origin_y [3];
    logic [447:0] pixels [3][4];
    logic [447:0] pixel;
    logic [15:0]  vertices [2][3];
    logic [15:0]  first_ids [2];
    logic [15:0]  second_ids [2];
    logic [1:0]   responses [2];
    logic [15:0]  id;
    logic [15:0]  x;
    logic [15:0]  y;
    logic [39:0]  first_pair;
    logic [39:0]  second_pair;
    int           first_reads;
    int           second_reads;
    int           injected;
    logic [31:0]  status;
    string        label;
    bit           found;
    read_case("workload", info);
    cycle_limit = 100000;
    memory.set_timing(16, 48, 100, 0, 1'b1);
    prepare(info, 0);

    // find triangle B whole in a quad of two case tiles, and triangle A whole in a third
    found = 1'b0;
    for (int b = 0; b < info.triangle_count && !found; b++) begin
      whole_tiles.delete();
      for (int tile = 0; tile < info.tile_count; tile++)
        if (whole_quad(tile, b) >= 0)
          whole_tiles.push_back(tile);
      if (whole_tiles.size() < 2)
        continue;
      for (int a = 0; a < info.triangle_count && !found; a++)
        for (int tile = 0; tile < info.tile_count && !found; tile++)
          if (a != b && tile != whole_tiles[0] && tile != whole_tiles[1] &&
              whole_quad(tile, a) >= 0) begin
            chosen = '{a, b};
            case_tile = '{tile, whole_tiles[0], whole_tiles[1]};
            found = 1'b1;
          end
    end
    if (!found) begin
      fail("index_refill: workload has no triangle whole in quads of two tiles beside another");
      finish_bench();
    end

    // take the quads, their expected pixels and the vertices of both triangles
    for (int k = 0; k < 3; k++) begin
      quad[k] = whole_quad(case_tile[k], chosen[k == 0 ? 0 : 1]);
      origin_x[k] = rasterizer.origin_x(case_tile[k]);
      origin_y[k] = rasterizer.origin_y(case_tile[k]);
      for (int s = 0; s < 4; s++) begin
        x = 16'(32 * int'(origin_x[k]) + 2 * (quad[k] % 16) + s % 2);
        y = 16'(32 * int'(origin_y[k]) + 2 * (quad[k] / 16) + s / 2);
        pixels[k][s] = output_checker.expected0[output_checker.key_index0[{y, x}]];
      end
    end
    for (int t = 0; t < 2; t++)
      for (int corner = 0; corner < 3; corner++)
        vertices[t][corner] = memory.triangle_vertex(0, chosen[t], corner);
    $display("index_refill: triangle A is workload triangle %0d at quad %0d of tile (%0d, %0d); B is triangle %0d at quad %0d of tile (%0d, %0d) and quad %0d of tile (%0d, %0d)",
             chosen[0], quad[0], origin_x[0], origin_y[0], chosen[1], quad[1], origin_x[1],
             origin_y[1], quad[2], origin_x[2], origin_y[2]);

    // Copy A and B to IDs that share id[7:0] with different tags. The IDs lie past the case's
    // triangles, so the region is opened again over the loaded words to take their reads.
    first_ids = '{16'h0048, 16'h0049};
    second_ids = '{16'h0148, 16'h0149};
    responses = '{RESPONSE_SLVERR, RESPONSE_DECERR};
    memory.open_region(0, "workload", info.attr_count, info.index_base, info.vertex_base);
    foreach (first_ids[round]) begin
      memory.put_triangle(0, first_ids[round], vertices[0][0], vertices[0][1], vertices[0][2]);
      memory.put_triangle(0, second_ids[round], vertices[1][0], vertices[1][1], vertices[1][2]);
    end
    configure_case(info);
    wait_idle("index_refill: configuration");

    foreach (responses[round]) begin
      label = $sformatf("index_refill: %s on triangle %h", responses[round] == RESPONSE_SLVERR ?
                        "SLVERR" : "DECERR", second_ids[round]);

      // Give tile 0 one quad of A and tiles 1 and 2 one quad of B each. A's fill leaves the pair
      // valid under tag 00, so B's failed fill overwrites a valid pair.
      rasterizer.open_tiles("index_refill", 3);
      output_checker.open_expected("index_refill", info.attr_count);
      for (int k = 0; k < 3; k++) begin
        id = (k == 0) ? first_ids[round] : second_ids[round];
        rasterizer.put_origin(k, origin_x[k], origin_y[k]);
        rasterizer.put_quad(k, quad[k], {4{id}});
        for (int s = 0; s < 4; s++) begin
          pixel = pixels[k][s];
          pixel[415:400] = id;
          output_checker.add_expected(pixel);
        end
      end

      // fail the first read of B's pair; tile 1 waits for it, so its values are excused
      first_pair = memory.pair_address(0, first_ids[round]);
      second_pair = memory.pair_address(0, second_ids[round]);
      first_reads = memory.reads_of(first_pair);
      second_reads = memory.reads_of(second_pair);
      injected = memory.errors_injected;
      memory.plan_error(second_pair, responses[round], 1'b1);
      begin_phase(1'b0);
      output_checker.excuse_tile(origin_x[1], origin_y[1]);
      $display("%s: tile 0 with triangle %h, tiles 1 and 2 with triangle %h, pair at %h fails once",
               label, first_ids[round], second_ids[round], second_pair);
      send_tiles(0, 3);
      await_pixels(label);
      wait_idle(label);
      end_phase(label);

      // check the reads and the status
      $display("%s: reads of the pair at %h: %0d, of the pair at %h: %0d", label, first_pair,
               memory.reads_of(first_pair) - first_reads, second_pair,
               memory.reads_of(second_pair) - second_reads);
      if (memory.errors_injected != injected + 1)
        fail($sformatf("%s: %0d error responses given, 1 planned", label,
                       memory.errors_injected - injected));
      if (memory.reads_of(first_pair) != first_reads + 1)
        fail($sformatf("%s: reads of the pair at %h: %0d, expected 1", label, first_pair,
                       memory.reads_of(first_pair) - first_reads));
      if (memory.reads_of(second_pair) != second_reads + 2)
        fail($sformatf("%s: reads of the pair at %h: %0d, expected 2 (the failed one in tile 1 and another in tile 2)",
                       label, second_pair, memory.reads_of(second_pair) - second_reads));
      reg_read(REGISTER_STATUS, status);
      if (!status[STATUS_INDEX_ERROR] || status[STATUS_VERTEX_ERROR])
        fail($sformatf("%s: STATUS %h, expected INDEX_ERROR alone", label, status));

      // empty the caches and clear the error bit for the next round
      reg_write(REGISTER_CONTROL, 32'd1);
      wait_idle("index_refill: INVALIDATE");
    end
  endtask

  // Stream three tiles and write ATTR_COUNT, unchanged, once one of them has taken a number of
  // transfers. Every tile must complete, and the first tile to start after the copy has reached
  // the core must wait until every pixel of the tiles before it has left.
  task automatic config_in_tile_pass(input case_info_t info, input string label,
                                     input int first_tile, input int write_tile, input int point,
                                     output bit hung);
    int          held;
    int          quiet;
    int          accepted;
    longint      beats;
    longint      copy_cycle;
    longint      last_leave;
    logic [31:0] key;
    logic [31:0] status;
    hung = 1'b0;

    // send the three tiles
    begin_phase(1'b0);
    forbid_tiles(0, first_tile);
    forbid_tiles(first_tile + 3, info.tile_count - first_tile - 3);
    send_tiles(first_tile, 3);

    // write at the chosen transfer; the copy reaches the core within 12 clk_reg cycles of reg_ack
    wait (rasterizer.current_tile == write_tile && rasterizer.current_transfer >= point);
    $display("%s: ATTR_COUNT written at transfer %0d of tile %0d", label,
             rasterizer.current_transfer, write_tile);
    fork
      reg_write(REGISTER_ATTR_COUNT, info.attr_count);
      begin
        wait (reg_ack);
        #(12 * 5.0);
        copy_cycle = core_cycle;
      end
    join

    // Wait for the rasterizer to finish. A hang shows as no transfer and, once the output has
    // drained, no beat.
    quiet = 0;
    accepted = rasterizer.pass_accepted;
    beats = output_checker.beats_received;
    while (rasterizer.sending && quiet < 5000) begin
      @(posedge clk_core);
      quiet++;
      if (rasterizer.pass_accepted != accepted || output_checker.beats_received != beats) begin
        quiet = 0;
        accepted = rasterizer.pass_accepted;
        beats = output_checker.beats_received;
      end
    end
    if (rasterizer.sending) begin
      reg_read(REGISTER_STATUS, status);
      fail($sformatf("%s: tile %0d stopped at %0d of 256 transfers, no transfer or output beat for %0d cycles, STATUS %h (IDLE %b, CONFIG_WAITING %b), last 16 cycles rast_valid %b rast_ready %b",
                     label, rasterizer.current_tile,
                     rasterizer.tile_accepted[rasterizer.current_tile], quiet, status,
                     status[STATUS_IDLE], status[STATUS_CONFIG_WAITING], rast_valid_history,
                     rast_ready_history));
      hung = 1'b1;

      // Recover with a core reset, which drops the partial tile, so that later passes still run.
      rasterizer.stop();
      core_reset(6);
      classify_tiles(first_tile, 3);
      for (int tile = first_tile; tile < first_tile + 3; tile++)
        if (rasterizer.tile_accepted[tile] == 0)
          output_checker.set_tile_state(rasterizer.origin_x(tile), rasterizer.origin_y(tile),
                                        TILE_FORBIDDEN);
      output_checker.refresh_required();
      await_pixels(label);
      wait_idle(label);
      end_phase(label);
      return;
    end
    await_pixels(label);
    wait_idle(label);
    end_phase(label);

    // find the first tile started after the copy arrived
    held = -1;
    for (int tile = first_tile + 2; tile >= write_tile; tile--)
      if (rasterizer.tile_start_cycle[tile] > copy_cycle)
        held = tile;
    if (held < 0) begin
      $display("%s: every tile started before the copy reached the core", label);
      return;
    end

    // check that the pixels before it have left, since the copy is applied only at idle
    last_leave = -1;
    for (int n = 0; n < output_checker.received; n++) begin
      key = output_checker.leave_key[n];
      for (int tile = first_tile; tile < held; tile++)
        if (key[15:5] == 11'(rasterizer.origin_x(tile)) &&
            key[31:21] == 11'(rasterizer.origin_y(tile)) &&
            output_checker.leave_cycle[n] > last_leave)
          last_leave = output_checker.leave_cycle[n];
    end
    if (rasterizer.tile_start_cycle[held] <= last_leave)
      fail($sformatf("%s: tile %0d started at cycle %0d, before the last pixel of the tiles before it left at cycle %0d",
                     label, held, rasterizer.tile_start_cycle[held], last_leave));
    else
      $display("%s: tile %0d started %0d cycles after the bound for the copy to reach the core and %0d cycles after the last pixel before it left",
               label, held, rasterizer.tile_start_cycle[held] - copy_cycle,
               rasterizer.tile_start_cycle[held] - last_leave);
  endtask

  task automatic run_config_in_tile();
    case_info_t info;
    int         points [$];
    int         write_tiles [$];
    string      patterns [$];
    bit         falling [$];
    int         first_point;
    int         point_step;
    int         passes;
    int         write_tile;
    int         first_tile;
    int         hangs;
    bit         hung;
    string      pattern;
    string      gaps;
    string      waiting;
    string      label;
    read_case("workload", info);
    cycle_limit = 400000;
    memory.set_seed(seed);
    rasterizer.set_seed(seed);
    memory.set_timing(16, 48, 100, 0, 1'b1);
    prepare(info, 0);
    configure_case(info);
    wait_idle("config_in_tile: configuration");

    // Write in the second tile of a pass, whose other buffer is still walked, or in the first,
    // whose other buffer is free. Gaps are random at 50% or follow a pattern, and an offer is held
    // while it waits or falls with the gaps. A falling offer that keeps to one parity (1000, 0010)
    // is never taken if rast_ready alternates at the end of a tile while a copy waits.
    points = '{16, 128, 200, 244, 252, 96, 232, 248, 251, 253, 251, 252, 250, 253};
    write_tiles = '{1, 1, 1, 1, 1, 0, 0, 0, 0, 0, 0, 0, 1, 1};
    patterns = '{"", "", "1100", "110", "", "", "", "100", "1100", "110", "1000", "0010", "1000",
                 "0010"};
    falling = '{1'b0, 1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1,
                1'b1};

    // replace the table with a sweep when +pattern=P (a pattern or "random") is given
    if ($value$plusargs("pattern=%s", pattern)) begin
      if (!$value$plusargs("first_point=%d", first_point))
        first_point = 8;
      if (!$value$plusargs("point_step=%d", point_step))
        point_step = 32;
      if (!$value$plusargs("passes=%d", passes))
        passes = 8;
      if (!$value$plusargs("write_tile=%d", write_tile))
        write_tile = 1;
      if (pattern == "random")
        pattern = "";
      points.delete();
      write_tiles.delete();
      patterns.delete();
      falling.delete();
      for (int p = 0; p < passes; p++) begin
        points.push_back(first_point + p * point_step);
        write_tiles.push_back(write_tile);
        patterns.push_back(pattern);
        falling.push_back(!$test$plusargs("held"));
      end
      cycle_limit = 100000 + 40000 * passes;
    end

    // run the passes
    hangs = 0;
    foreach (points[p]) begin
      rasterizer.gap_percent = 50;
      rasterizer.valid_pattern = patterns[p];
      rasterizer.gaps_while_waiting = falling[p];
      if (patterns[p] == "")
        gaps = "random gaps at 50%";
      else
        gaps = {"valid pattern ", patterns[p]};
      if (falling[p])
        waiting = "falling";
      else
        waiting = "held";
      label = $sformatf("config_in_tile: pass %0d, %s, %s while waiting", p, gaps, waiting);
      first_tile = p % (info.tile_count - 2);
      config_in_tile_pass(info, label, first_tile, first_tile + write_tiles[p], points[p], hung);
      if (hung)
        hangs++;
    end
    rasterizer.gap_percent = 0;
    rasterizer.valid_pattern = "";
    rasterizer.gaps_while_waiting = 1'b0;
    $display("config_in_tile: %0d of %0d passes stopped in a tile", hangs, points.size());
  endtask

  // Write frame_b's configuration while the pinned quads are in the front end: once while the
  // output is held and the gather waits for a slot to unpin, then at early transfers of the
  // tile while its first quads are still looked up. The copy must wait until the front end has
  // drained, so every pixel of the pass keeps the old configuration and the next pass reads
  // only frame_b's buffers.
  task automatic run_config_in_gather();
    case_info_t mesh;
    case_info_t frame;
    int         points [$];
    int         reads;
    int         accepted;
    int         quiet;
    string      label;
    read_case("pinned", mesh);
    read_case("frame_b", frame);
    cycle_limit = 200000;
    memory.clear();
    memory.load_case(0, mesh, mesh.index_base, mesh.vertex_base);
    memory.load_case(1, frame, frame.index_base, frame.vertex_base);
    memory.set_timing(1, 48, 100, 0, 1'b1);
    memory.set_index_timing(2, 6);
    output_checker.set_stalls(0, 1);

    // point 0 holds the output and writes once the front end has stalled
    points = '{0, 1, 6, 40};
    foreach (points[p]) begin
      if (points[p] == 0)
        label = $sformatf("config_in_gather: pass %0d, output held", p);
      else
        label = $sformatf("config_in_gather: pass %0d, write at transfer %0d", p, points[p]);

      // restore the pinned configuration and close frame_b's buffers
      memory.enable_region(0, 1'b1);
      memory.enable_region(1, 1'b0);
      configure_case(mesh);
      wait_idle({label, ", pinned configuration"});
      rasterizer.load(mesh);
      output_checker.load_expected(0, mesh, mesh.attr_count);
      begin_phase(1'b0);
      output_checker.hold_ready = points[p] == 0;
      send_tiles(0, mesh.tile_count);

      // wait for the write point
      if (points[p] == 0) begin
        reads = memory.vertex_reads;
        accepted = rasterizer.pass_accepted;
        quiet = 0;
        while (quiet < 200) begin
          @(posedge clk_core);
          quiet++;
          if (memory.vertex_reads != reads || rasterizer.pass_accepted != accepted ||
              memory.outstanding() != 0) begin
            quiet = 0;
            reads = memory.vertex_reads;
            accepted = rasterizer.pass_accepted;
          end
        end
        $display("%s: front end stalled after %0d transfers and %0d vertex reads",
                 label, accepted, reads);
      end else
        wait (rasterizer.pass_accepted >= points[p]);

      // write frame_b's configuration and release the output
      $display("%s: frame_b written from transfer %0d", label, rasterizer.pass_accepted);
      configure_case(frame);
      expect_waiting({label, ", after the write"});
      if (points[p] == 0) begin
        repeat (2)
          expect_waiting({label, ", output still held"});
        output_checker.hold_ready = 1'b0;
      end
      await_pixels(label);
      wait_idle({label, ", frame_b configuration"});
      end_phase(label);

      // run frame_b with the pinned buffers closed
      memory.enable_region(0, 1'b0);
      memory.enable_region(1, 1'b1);
      rasterizer.load(frame);
      output_checker.load_expected(0, frame, frame.attr_count);
      run_pass({label, ", frame_b"}, 0, frame.tile_count, frame.tile_count);
    end
    memory.enable_region(0, 1'b1);
  endtask

  // Special values

  localparam int WEIGHT_OVERFLOW = 0;
  localparam int WEIGHT_HUGE     = 1;
  localparam int WEIGHT_POWER    = 2;
  localparam int WEIGHT_INVALID  = 3;

  localparam logic [31:0] FP_NAN = 32'h7FC0_0000;

  function automatic logic [31:0] random_scalar();
    logic [31:0] specials [9];
    specials = '{32'h7F80_0000, 32'hFF80_0000, 32'h7FC0_0000, 32'h7F80_0123, 32'hFFC0_0001,
                 32'h0001_2345, 32'h8000_0077, 32'h0000_0000, 32'h8000_0000};
    if (rasterizer.random_below(100) < 15)
      return specials[rasterizer.random_below(9)];
    return {16'(rasterizer.random_below(65536)), 16'(rasterizer.random_below(65536))};
  endfunction

  // The triangle has legs of 8 pixels and its corner v0 two pixels up and left of sample
  // (0,0), so at all four samples s = e0 + e1 + e2 = 2^22 * 1/w for equal 1/w, and no g_i
  // exceeds s/2. The weight class alone then fixes r = 1/s:
  //   overflow  1/w in [1, 1.75) * 2^106, an addition overflows, s = +inf
  //   huge      1/w in [1.2, 1.9) * 2^104, s between 2^126 and 2^128
  //   power     1/w = 2^105 at all three, s = 2^127 exactly
  //   invalid   one 1/w infinite or NaN, the others huge
  // r is +0 in the first three, so every b_i is +0.
  function automatic logic [31:0] special_weight(int kind);
    logic [31:0] invalid [4];
    invalid = '{32'h7F80_0000, 32'h7FC0_0000, 32'h7F81_2345, 32'hFFFF_FFFF};
    case (kind)
      WEIGHT_OVERFLOW: return {1'b0, 8'd233, 23'(rasterizer.random_below(32'h60_0000))};
      WEIGHT_HUGE:     return {1'b0, 8'd231, 23'(32'h19_999A + rasterizer.random_below(32'h59_9999))};
      WEIGHT_POWER:    return {1'b0, 8'd232, 23'd0};
      default:         return invalid[rasterizer.random_below(4)];
    endcase
  endfunction

  // With every b_i = +0, scalar k is NaN if some a_ik is infinite or NaN, else a zero that is
  // negative only when all three a_ik are; u and v are then equal at the four samples.
  function automatic logic [447:0] special_pixel(int attr_count, int kind,
                                                 logic [31:0] scalars [3][12],
                                                 logic [15:0] x, logic [15:0] y,
                                                 logic [15:0] triangle);
    logic [447:0] pixel;
    logic [31:0]  value;
    logic [15:0]  lod;
    pixel = '0;
    for (int k = 0; k < attr_count; k++) begin
      if (kind == WEIGHT_INVALID || scalars[0][k][30:23] == 8'hFF ||
          scalars[1][k][30:23] == 8'hFF || scalars[2][k][30:23] == 8'hFF)
        value = FP_NAN;
      else if (scalars[0][k][31] && scalars[1][k][31] && scalars[2][k][31])
        value = 32'h8000_0000;
      else
        value = 32'h0000_0000;
      pixel[32 * k +: 32] = value;
    end
    lod = (pixel[31:0] == FP_NAN || attr_count > 1 && pixel[63:32] == FP_NAN) ? 16'h7FFF
                                                                                : 16'h8000;
    pixel[447:384] = {y, x, triangle, lod};
    return pixel;
  endfunction

  // One tile of quads that each hold one or two such triangles, and their pixels
  task automatic build_special_scene(input int attr_count, input int quads,
                                     input logic [39:0] index_base,
                                     input logic [39:0] vertex_base);
    bit          quad_used [int];
    bit          triangle_used [int];
    bit          vertex_used [int];
    int          index;
    int          groups;
    int          owner [4];
    int          triangles [2];
    int          kinds [2];
    int          vertices [3];
    int          kind;
    int          pixels;
    logic [9:0]  tile_x;
    logic [9:0]  tile_y;
    logic [15:0] x0;
    logic [15:0] y0;
    logic [31:0] corner_x;
    logic [31:0] corner_y;
    logic [31:0] weights [3];
    logic [31:0] scalars [2][3][12];
    logic [511:0] record;
    logic [63:0] quad;
    int          counts [4];
    counts = '{0, 0, 0, 0};
    pixels = 0;

    // tile away from the screen edge, so corners stay inside 24 bits
    tile_x = 10'(1 + rasterizer.random_below(1000));
    tile_y = 10'(1 + rasterizer.random_below(1000));
    memory.clear();
    memory.open_region(0, "special", attr_count, index_base, vertex_base);
    rasterizer.open_tiles("special", 1);
    rasterizer.put_origin(0, tile_x, tile_y);
    output_checker.open_expected("special", attr_count);

    for (int q = 0; q < quads; q++) begin
      do
        index = rasterizer.random_below(256);
      while (quad_used.exists(index));
      quad_used[index] = 1'b1;
      x0 = 16'(32 * int'(tile_x) + 2 * (index % 16));
      y0 = 16'(32 * int'(tile_y) + 2 * (index / 16));

      // give each sample to one of the groups or leave it uncovered
      groups = 1 + rasterizer.random_below(2);
      do begin
        for (int s = 0; s < 4; s++)
          owner[s] = rasterizer.random_below(groups + 1) - 1;
      end while (!(owner[0] == 0 || owner[1] == 0 || owner[2] == 0 || owner[3] == 0) ||
                 groups == 2 && !(owner[0] == 1 || owner[1] == 1 || owner[2] == 1 ||
                                  owner[3] == 1));

      for (int g = 0; g < groups; g++) begin
        do
          triangles[g] = rasterizer.random_below(65535);
        while (triangle_used.exists(triangles[g]));
        triangle_used[triangles[g]] = 1'b1;
        kind = rasterizer.random_below(4);
        kinds[g] = kind;
        counts[kind]++;
        for (int corner = 0; corner < 3; corner++)
          weights[corner] = special_weight(kind == WEIGHT_INVALID ? WEIGHT_HUGE : kind);
        if (kind == WEIGHT_INVALID)
          weights[rasterizer.random_below(3)] = special_weight(WEIGHT_INVALID);

        // corners v0, v0 + (8, 0) and v0 + (0, 8) pixels, with bits 31:24 of x and y ignored
        for (int corner = 0; corner < 3; corner++) begin
          do
            vertices[corner] = rasterizer.random_below(65536);
          while (vertex_used.exists(vertices[corner]));
          vertex_used[vertices[corner]] = 1'b1;
          corner_x = 32'(256 * (int'(x0) - 2) + 128 + (corner == 1 ? 2048 : 0));
          corner_y = 32'(256 * (int'(y0) - 2) + 128 + (corner == 2 ? 2048 : 0));
          record = '0;
          record[31:0] = {8'(rasterizer.random_below(256)), corner_x[23:0]};
          record[63:32] = {8'(rasterizer.random_below(256)), corner_y[23:0]};
          record[95:64] = weights[corner];
          for (int k = 0; k < 12; k++) begin
            scalars[g][corner][k] = random_scalar();
            record[96 + 32 * k +: 32] = scalars[g][corner][k];
          end
          record[511:480] = random_scalar();
          memory.put_vertex(0, vertices[corner], record);
        end
        memory.put_triangle(0, triangles[g], 16'(vertices[0]), 16'(vertices[1]),
                            16'(vertices[2]));
      end

      // write the quad and expect its covered samples
      quad = '1;
      for (int s = 0; s < 4; s++)
        if (owner[s] >= 0)
          quad[16 * s +: 16] = 16'(triangles[owner[s]]);
      rasterizer.put_quad(0, index, quad);
      for (int s = 0; s < 4; s++)
        if (owner[s] >= 0) begin
          output_checker.add_expected(special_pixel(attr_count, kinds[owner[s]],
                                                    scalars[owner[s]], x0 + 16'(s % 2),
                                                    y0 + 16'(s / 2),
                                                    16'(triangles[owner[s]])));
          pixels++;
        end
    end
    $display("special values: N=%0d, tile (%0d, %0d), %0d quads, %0d pixels; triangles by class: overflow %0d, huge %0d, power %0d, invalid %0d",
             attr_count, tile_x, tile_y, quads, pixels, counts[WEIGHT_OVERFLOW],
             counts[WEIGHT_HUGE], counts[WEIGHT_POWER], counts[WEIGHT_INVALID]);
  endtask

  task automatic run_random();
    case_info_t  info;
    case_info_t  mesh;
    int          partial_tile;
    int          partial_count;
    int          latencies [2];
    int          attr_count;
    logic [39:0] index_base;
    logic [39:0] vertex_base;
    logic [31:0] status;
    read_case("small", info);
    cycle_limit = 300000;
    memory.set_seed(seed);
    rasterizer.set_seed(seed);
    output_checker.set_seed(seed);
    prepare(info, 0);
    configure_case(info);
    wait_idle("random: configuration");

    // everything random, after a tile cut short
    memory.set_timing(1, 80, 60, 20, 1'b1);
    memory.exokay_percent = 20;
    rasterizer.gap_percent = 20;
    output_checker.set_stalls(30, 12);
    begin_phase(1'b0);
    partial_tile = rasterizer.random_below(info.tile_count);
    partial_count = 1 + rasterizer.random_below(255);
    $display("random: tile %0d cut after %0d transfers, then all %0d tiles", partial_tile,
             partial_count, info.tile_count);
    fork
      begin
        rasterizer.send_partial(partial_tile, partial_count);
        rasterizer.send_tiles(0, info.tile_count);
      end
    join_none
    await_pixels("random");
    wait_idle("random");
    end_phase("random");
    reg_read(REGISTER_STATUS, status);
    if (status[STATUS_VERTEX_ERROR] || status[STATUS_INDEX_ERROR])
      fail($sformatf("random: STATUS %h, EXOKAY was taken as an error", status));

    // every vertex read held until the reorder buffer is full, with long stalls
    reg_write(REGISTER_CONTROL, 32'd1);
    wait_idle("random: INVALIDATE");
    memory.set_timing(1, 4, 100, 0, 1'b0);
    memory.exokay_percent = 0;
    memory.hold_all = 1'b1;
    memory.hold_all_releases = 0;
    memory.max_vertex_outstanding = 0;
    rasterizer.gap_percent = 40;
    output_checker.set_stalls(50, 40);
    run_pass("random: reorder buffer full", 0, 1, info.tile_count);
    memory.hold_all = 1'b0;
    $display("random: held vertex reads released %0d times, at most %0d outstanding",
             memory.hold_all_releases, memory.max_vertex_outstanding);

    // Thrash the vertex cache with every tile at long vertex latencies. Each tile has more than
    // 64 vertices, so slots are taken over while quads still wait on others.
    if (seed % 2 == 1)
      latencies = '{600, 1200};
    else
      latencies = '{700, 1000};
    rasterizer.gap_percent = 0;
    output_checker.set_stalls(0, 1);
    foreach (latencies[n]) begin
      reg_write(REGISTER_CONTROL, 32'd1);
      wait_idle("random: INVALIDATE");
      memory.set_timing(latencies[n], latencies[n], 100, 0, 1'b1);
      memory.set_index_timing(2, 6);
      run_pass($sformatf("random: vertex cache thrash at latency %0d", latencies[n]), 0,
               info.tile_count, info.tile_count);
    end

    // Hold every vertex slot with the quads of case pinned. A quad has twelve vertices, six shared
    // with each neighbour in its row, so about ten quads take all 64 slots and each slot has two
    // pins while the lanes work through the quads ahead. Keep the fills short: at long latencies
    // the gather waits for the read queue rather than for a slot to unpin.
    read_case("pinned", mesh);
    memory.clear();
    prepare(mesh, 0);
    configure_case(mesh);
    wait_idle("random: pinned configuration");
    memory.set_timing(1, 48, 100, 0, 1'b1);
    memory.set_index_timing(2, 6);
    rasterizer.gap_percent = 10;
    output_checker.set_stalls(20, 4);
    run_pass("random: every vertex slot pinned", 0, mesh.tile_count, mesh.tile_count);

    // special values at a small and a large N, with random bases and timing
    memory.set_timing(1, 80, 60, 20, 1'b1);
    memory.exokay_percent = 20;
    rasterizer.gap_percent = 20;
    output_checker.set_stalls(30, 12);
    for (int pass = 0; pass < 2; pass++) begin
      attr_count = 6 * pass + 1 + rasterizer.random_below(6);
      index_base = {8'h5A, 28'(rasterizer.random_below(1 << 20)), 4'h0};
      vertex_base = {8'hC3, 26'(rasterizer.random_below(1 << 24)), 6'h00};
      build_special_scene(attr_count, 48, index_base, vertex_base);
      configure(attr_count, index_base, vertex_base);
      wait_idle("random: special values configuration");
      run_pass($sformatf("random: special values at N=%0d", attr_count), 0, 1, 1);
    end
    reg_read(REGISTER_STATUS, status);
    if (status[STATUS_VERTEX_ERROR] || status[STATUS_INDEX_ERROR])
      fail($sformatf("random: STATUS %h after the special values", status));
  endtask

  task automatic run_invalidate();
    case_info_t original;
    case_info_t rewritten;
    int         sweep [4];
    sweep = '{0, 2, 5, 9};
    read_case("rewrite_a", original);
    read_case("rewrite_b", rewritten);
    cycle_limit = 300000;
    if (original.attr_count != rewritten.attr_count || original.index_base != rewritten.index_base ||
        original.vertex_base != rewritten.vertex_base)
      fail("invalidate: rewrite_a and rewrite_b differ in configuration");
    memory.set_timing(16, 48, 100, 0, 1'b1);
    prepare(original, 0);
    configure_case(original);
    wait_idle("invalidate: configuration");
    run_pass("invalidate: rewrite_a", 0, original.tile_count, original.tile_count);

    // rewrite memory in place, then invalidate
    memory.clear();
    prepare(rewritten, 0);
    reg_write(REGISTER_CONTROL, 32'd1);
    wait_idle("invalidate: INVALIDATE");
    run_pass("invalidate: rewrite_b", 0, rewritten.tile_count, rewritten.tile_count);

    // back and forth at fixed latencies, two-beat fills meeting lookups at other offsets
    foreach (sweep[n]) begin
      memory.clear();
      if (n % 2 == 0)
        prepare(original, 0);
      else
        prepare(rewritten, 0);
      reg_write(REGISTER_CONTROL, 32'd1);
      wait_idle("invalidate: INVALIDATE");
      memory.set_timing(sweep[n], sweep[n], 100, 0, 1'b0);
      run_pass($sformatf("invalidate: %s at latency %0d", n % 2 == 0 ? "rewrite_a" : "rewrite_b",
                         sweep[n]), 0, original.tile_count, original.tile_count);
    end
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] masks [4];
    logic [7:0]  addresses [4];
    case_info_t  info;
    int          quads;
    cycle_limit = 200000;

    // identifier and reset values
    expect_register(REGISTER_ID, BLOCK_ID, "ID");
    for (int offset = 1; offset < 4; offset++)
      expect_register(REGISTER_ID + 8'(offset), BLOCK_ID, "ID with low address bits set");
    expect_register(REGISTER_ATTR_COUNT, 32'd1, "ATTR_COUNT reset value");
    expect_register(REGISTER_INDEX_BASE_LO, 32'd0, "INDEX_BASE_LO reset value");
    expect_register(REGISTER_INDEX_BASE_HI, 32'd0, "INDEX_BASE_HI reset value");
    expect_register(REGISTER_VERTEX_BASE_LO, 32'd0, "VERTEX_BASE_LO reset value");
    expect_register(REGISTER_VERTEX_BASE_HI, 32'd0, "VERTEX_BASE_HI reset value");
    expect_register(REGISTER_CONTROL, 32'd0, "CONTROL reset value");
    expect_register(REGISTER_PERF_ISSUES, 32'd0, "PERF_ISSUES reset value");
    expect_register(REGISTER_PERF_SPAN, 32'd0, "PERF_SPAN reset value");
    reg_read(REGISTER_STATUS, status);
    if (status[31:4] != 0 || status[STATUS_VERTEX_ERROR] || status[STATUS_INDEX_ERROR])
      fail($sformatf("STATUS read %h after reset", status));
    for (int address = 'h28; address < 256; address += 4)
      expect_register(8'(address), 32'd0, "unmapped address");

    // every bit of every read-write register
    addresses = '{REGISTER_INDEX_BASE_LO, REGISTER_INDEX_BASE_HI, REGISTER_VERTEX_BASE_LO,
                  REGISTER_VERTEX_BASE_HI};
    masks = '{32'hFFFF_FFF0, 32'h0000_00FF, 32'hFFFF_FFC0, 32'h0000_00FF};
    foreach (addresses[r]) begin
      for (int bit_number = 0; bit_number < 32; bit_number++) begin
        reg_write(addresses[r], 32'd1 << bit_number);
        expect_register(addresses[r], (32'd1 << bit_number) & masks[r], "walking one");
      end
      reg_write(addresses[r], 32'hFFFF_FFFF);
      expect_register(addresses[r], masks[r], "all ones");
      reg_write(addresses[r], 32'h1234_567B);
      expect_register(addresses[r], 32'h1234_567B & masks[r], "unaligned value");
    end
    for (int count = 0; count < 16; count++) begin
      reg_write(REGISTER_ATTR_COUNT, 32'hFFFF_FFF0 | count);
      expect_register(REGISTER_ATTR_COUNT, count == 0 ? 32'd1 : count > 12 ? 32'd12 : count,
                      "ATTR_COUNT saturation");
    end
    reg_write(REGISTER_ATTR_COUNT + 8'd3, 32'd9);
    expect_register(REGISTER_ATTR_COUNT + 8'd1, 32'd9, "ATTR_COUNT with low address bits set");

    // read-only, write-only and unmapped registers ignore writes
    reg_write(REGISTER_CONTROL, 32'hFFFF_FFFF);
    expect_register(REGISTER_CONTROL, 32'd0, "CONTROL reads 0");
    reg_write(REGISTER_ID, 32'h0);
    expect_register(REGISTER_ID, BLOCK_ID, "ID after a write");
    reg_write(REGISTER_PERF_ISSUES, 32'hFFFF);
    expect_register(REGISTER_PERF_ISSUES, 32'd0, "PERF_ISSUES after a write");
    reg_write(REGISTER_PERF_SPAN, 32'hFFFF);
    expect_register(REGISTER_PERF_SPAN, 32'd0, "PERF_SPAN after a write");
    reg_write(REGISTER_STATUS, 32'hFFFF_FFFF);
    reg_read(REGISTER_STATUS, status);
    if (status[31:4] != 0 || status[STATUS_VERTEX_ERROR] || status[STATUS_INDEX_ERROR])
      fail($sformatf("STATUS read %h after a write to it", status));
    for (int address = 'h28; address < 256; address += 36) begin
      reg_write(8'(address), 32'hFFFF_FFFF);
      expect_register(8'(address), 32'd0, "unmapped address after a write");
    end
    wait_idle("registers: after the writes");

    // issue counters, span saturation and their core reset
    read_case("fills", info);
    memory.set_timing(4, 12, 100, 0, 1'b1);
    prepare(info, 0);
    configure_case(info);
    wait_idle("registers: fills configuration");
    quads = covered_quads(0, info.tile_count);
    run_pass("registers: counters", 0, info.tile_count, info.tile_count);
    check_counters("registers", quads);
    $display("registers: waiting 66000 cycles so that PERF_SPAN saturates");
    repeat (66000) @(posedge clk_core);
    run_pass("registers: counters after a pause", 0, info.tile_count, info.tile_count);
    expect_register(REGISTER_PERF_ISSUES, 2 * quads, "PERF_ISSUES after two passes");
    expect_register(REGISTER_PERF_SPAN, 32'hFFFF, "PERF_SPAN saturated");
    core_reset(6);
    wait_idle("registers: after a core reset");
    expect_register(REGISTER_PERF_ISSUES, 32'd0, "PERF_ISSUES after a core reset");
    expect_register(REGISTER_PERF_SPAN, 32'd0, "PERF_SPAN after a core reset");
  endtask

  // Main sequence
  initial begin
    string run_name;
    string tests [$];
    int    start;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.25;
    $display("%s: seed %0d, clk_core period %0.3f ns, clk_reg period 5.000 ns", test_name, seed,
             core_period_ns);

    // start both clocks; clk_reg has an odd phase so that no edges meet
    fork
      forever #(core_period_ns / 2.0) clk_core = ~clk_core;
      begin
        #1.37;
        forever #2.5 clk_reg = ~clk_reg;
      end
    join_none

    // both resets from time zero
    #(core_period_ns * 24.3);
    rst_reg_n = 1'b1;
    #(core_period_ns * 3.0);
    rst_core_n = 1'b1;
    repeat (8) @(posedge clk_core);

    // Run the tests of a comma-separated list in turn, in one simulation. The bench is held to
    // twelve runs, so tests that need no reset between them may share one.
    run_name = test_name;
    start = 0;
    for (int i = 0; i <= run_name.len(); i++)
      if (i == run_name.len() || run_name.getc(i) == ",") begin
        tests.push_back(run_name.substr(start, i - 1));
        start = i + 1;
      end
    foreach (tests[t]) begin
      test_name = tests[t];
      test_start_cycle = core_cycle;
      case (test_name)
        "workload":       run_workload();
        "fills":          run_fills();
        "lanes":          run_lanes();
        "core_reset":     run_core_reset();
        "reg_reset":      run_reg_reset();
        "config":         run_config();
        "errors":         run_errors();
        "random":         run_random();
        "invalidate":     run_invalidate();
        "registers":      run_registers();
        "index_refill":   run_index_refill();
        "config_in_tile": run_config_in_tile();
        "config_in_gather": run_config_in_gather();
        default:          fail($sformatf("unknown test %s", test_name));
      endcase
    end
    test_name = run_name;
    finish_bench();
  end

endmodule
