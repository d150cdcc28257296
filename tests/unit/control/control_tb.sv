// Register block and core control testbench

module control_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CORE_PERIOD = 1250;
  localparam int REG_PERIOD = 5000;
  localparam int REG_PHASE = 1370;
  localparam int STATUS_GAP_LIMIT = 32;

  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] ATTR_COUNT = 8'h04;
  localparam logic [7:0] INDEX_BASE_LO = 8'h08;
  localparam logic [7:0] INDEX_BASE_HI = 8'h0C;
  localparam logic [7:0] VERTEX_BASE_LO = 8'h10;
  localparam logic [7:0] VERTEX_BASE_HI = 8'h14;
  localparam logic [7:0] CONTROL = 8'h18;
  localparam logic [7:0] STATUS = 8'h1C;
  localparam logic [7:0] PERF_ISSUES = 8'h20;
  localparam logic [7:0] PERF_SPAN = 8'h24;

  localparam logic [31:0] STATUS_IDLE = 32'h1;
  localparam logic [31:0] STATUS_VERTEX_ERROR = 32'h2;
  localparam logic [31:0] STATUS_INDEX_ERROR = 32'h4;
  localparam logic [31:0] STATUS_CONFIG_WAITING = 32'h8;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;

  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic front_idle = 1'b1;
  logic back_idle = 1'b1;
  logic vertex_error = 1'b0;
  logic index_error = 1'b0;
  logic issue = 1'b0;

  logic core_port_reset;
  logic core_logic_reset;
  logic reg_port_reset;
  logic reg_logic_reset;

  logic        config_request;
  logic [74:0] config_data;
  logic        config_ack;
  logic        config_need;
  logic        status_request;
  logic [35:0] status_data;
  logic        status_ack;

  logic [3:0]  cfg_attr_count;
  logic [39:4] cfg_index_base;
  logic [39:6] cfg_vertex_base;
  logic        cfg_apply;
  logic        cfg_valid;
  logic        cfg_waiting;

  // clocks with an odd phase between them
  initial forever #(CORE_PERIOD / 2) clk_core = !clk_core;

  initial begin
    #REG_PHASE;
    forever #(REG_PERIOD / 2) clk_reg = !clk_reg;
  end

  // units under test
  aiu_reset_sync u_core_reset (
    .clk         (clk_core),
    .reset_n     (rst_core_n),
    .scan_mode   (1'b0),
    .port_reset  (core_port_reset),
    .logic_reset (core_logic_reset)
  );

  aiu_reset_sync u_reg_reset (
    .clk         (clk_reg),
    .reset_n     (rst_reg_n),
    .scan_mode   (1'b0),
    .port_reset  (reg_port_reset),
    .logic_reset (reg_logic_reset)
  );

  aiu_register_block u_registers (
    .clk            (clk_reg),
    .port_reset     (reg_port_reset),
    .logic_reset    (reg_logic_reset),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .config_request (config_request),
    .config_data    (config_data),
    .config_ack     (config_ack),
    .config_need    (config_need),
    .status_request (status_request),
    .status_data    (status_data),
    .status_ack     (status_ack)
  );

  aiu_core_control u_control (
    .clk             (clk_core),
    .logic_reset     (core_logic_reset),
    .config_request  (config_request),
    .config_data     (config_data),
    .config_ack      (config_ack),
    .config_need     (config_need),
    .status_request  (status_request),
    .status_data     (status_data),
    .status_ack      (status_ack),
    .cfg_attr_count  (cfg_attr_count),
    .cfg_index_base  (cfg_index_base),
    .cfg_vertex_base (cfg_vertex_base),
    .cfg_apply       (cfg_apply),
    .cfg_valid       (cfg_valid),
    .cfg_waiting     (cfg_waiting),
    .front_idle      (front_idle),
    .back_idle       (back_idle),
    .vertex_error    (vertex_error),
    .index_error     (index_error),
    .issue           (issue)
  );

  // case bookkeeping
  string case_name = "power_up";
  int case_errors = 0;
  int passed = 0;
  int failed = 0;

  task automatic fail(input string message);
    case_errors++;
    if (case_errors <= 10)
      $display("  error in %s at %0t ps: %s", case_name, $time, message);
  endtask

  task automatic begin_case(input string name);
    case_name = name;
    case_errors = 0;
    $display("case %s", name);
  endtask

  task automatic end_case();
    if (case_errors == 0) begin
      passed++;
      $display("PASS %s", case_name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", case_name, case_errors);
    end
  endtask

  // register model and the copies it has produced
  logic [3:0]  model_attr_count = 4'd1;
  logic [39:4] model_index_base = '0;
  logic [39:6] model_vertex_base = '0;
  logic [73:0] copies[$];

  function automatic logic [73:0] model_copy();
    return {model_attr_count, model_index_base, model_vertex_base};
  endfunction

  function automatic logic [73:0] core_copy();
    return {cfg_attr_count, cfg_index_base, cfg_vertex_base};
  endfunction

  function automatic bit known_copy(input logic [73:0] copy);
    foreach (copies[i])
      if (copies[i] == copy)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [3:0] clamp_attr_count(input logic [31:0] value);
    if (value[3:0] == 4'd0)
      return 4'd1;
    if (value[3:0] > 4'd12)
      return 4'd12;
    return value[3:0];
  endfunction

  task automatic model_write(input logic [7:0] address, input logic [31:0] value);
    case (address[7:2])
      6'h01: model_attr_count = clamp_attr_count(value);
      6'h02: model_index_base[31:4] = value[31:4];
      6'h03: model_index_base[39:32] = value[7:0];
      6'h04: model_vertex_base[31:6] = value[31:6];
      6'h05: model_vertex_base[39:32] = value[7:0];
      default: ;
    endcase
    copies.push_back(model_copy());
  endtask

  task automatic model_reset();
    model_attr_count = 4'd1;
    model_index_base = '0;
    model_vertex_base = '0;
  endtask

  // register port driver
  bit abort_access = 1'b0;

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] value,
                            output logic [31:0] data);
    int cycles;
    data = '0;
    @(negedge clk_reg);
    reg_we = write;
    reg_addr = address;
    reg_wdata = value;
    reg_req = 1'b1;

    cycles = 0;
    do begin
      @(posedge clk_reg);
      #1;
      cycles++;
    end while (!reg_ack && cycles < 200 && !abort_access);
    if (abort_access) begin
      reg_req = 1'b0;
      return;
    end
    if (!reg_ack)
      fail($sformatf("no acknowledge for address 0x%02h", address));
    else if (cycles > 4)
      fail($sformatf("acknowledge after %0d cycles", cycles));
    data = reg_rdata;

    @(negedge clk_reg);
    reg_req = 1'b0;
    cycles = 0;
    do begin
      @(posedge clk_reg);
      #1;
      cycles++;
    end while (reg_ack && cycles < 200 && !abort_access);
    if (abort_access) begin
      return;
    end
    if (reg_ack)
      fail("acknowledge stuck high");
    else if (cycles > 4)
      fail($sformatf("acknowledge low after %0d cycles", cycles));
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] unused;
    if (address[7:2] >= 6'h01 && address[7:2] <= 6'h05)
      model_write(address, value);
    reg_access(1'b1, address, value, unused);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    reg_access(1'b0, address, '0, value);
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("read 0x%02h gave 0x%08h, expected 0x%08h", address, value, expected));
  endtask

  task automatic program_config(input logic [3:0] attr_count, input logic [39:0] index_base,
                                input logic [39:0] vertex_base);
    reg_write(ATTR_COUNT, {28'd0, attr_count});
    reg_write(INDEX_BASE_LO, index_base[31:0]);
    reg_write(INDEX_BASE_HI, {24'd0, index_base[39:32]});
    reg_write(VERTEX_BASE_LO, vertex_base[31:0]);
    reg_write(VERTEX_BASE_HI, {24'd0, vertex_base[39:32]});
  endtask

  // poll STATUS until the masked bits match
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected,
                             input int limit, input string what);
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      reg_read(STATUS, value);
      polls++;
    end while ((value & mask) != expected && polls < limit);
    if ((value & mask) != expected)
      fail($sformatf("%s: STATUS stayed 0x%08h", what, value));
  endtask

  task automatic wait_settled(input string what);
    wait_status(STATUS_CONFIG_WAITING | STATUS_IDLE, STATUS_IDLE, 200, what);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic reg_cycles(input int count);
    repeat (count) @(posedge clk_reg);
  endtask

  task automatic pulse_core_reset(input int length);
    rst_core_n = 1'b0;
    #(length);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_reg_reset(input int length);
    rst_reg_n = 1'b0;
    #(length);
    rst_reg_n = 1'b1;
  endtask

  task automatic wait_out_of_reset();
    while (core_logic_reset || reg_logic_reset || !rst_core_n || !rst_reg_n)
      @(posedge clk_reg);
    reg_cycles(2);
  endtask

  task automatic check_core_copy(input logic [73:0] expected, input string what);
    if (core_copy() !== expected)
      fail($sformatf("%s: core holds %019h, expected %019h", what, core_copy(), expected));
    if (!cfg_valid)
      fail($sformatf("%s: cfg_valid low", what));
  endtask

  // one-cycle issue pulses with gap idle cycles between them
  task automatic issue_pulses(input int count, input int gap);
    for (int i = 0; i < count; i++) begin
      @(negedge clk_core);
      issue = 1'b1;
      if (gap > 0) begin
        @(negedge clk_core);
        issue = 1'b0;
        repeat (gap - 1) @(negedge clk_core);
      end
    end
    @(negedge clk_core);
    issue = 1'b0;
  endtask

  bit monitoring = 1'b0;

  // monitor: cfg_apply only at idle, cfg_* change only after cfg_apply
  int apply_count = 0;
  logic [73:0] last_core_copy;
  logic last_apply = 1'b0;
  logic last_core_reset = 1'b1;

  always @(posedge clk_core) begin
    if (cfg_apply && monitoring) begin
      apply_count++;
      if (!front_idle || !back_idle)
        fail("cfg_apply while not idle");
    end
    if (core_copy() !== last_core_copy && !last_apply && !last_core_reset && monitoring)
      fail("cfg_* changed without cfg_apply");
    if (cfg_apply && monitoring && !known_copy(u_control.shadow[73:0]))
      fail($sformatf("applied copy %019h was never written", u_control.shadow[73:0]));
    last_core_copy = core_copy();
    last_apply = cfg_apply;
    last_core_reset = core_logic_reset;
  end

  // monitor: configuration data is stable around the core taking it
  realtime config_change = 0;
  realtime config_take = -1.0e9;
  realtime config_margin = 1.0e9;

  always @(config_data) begin
    config_change = $realtime;
    if (monitoring && config_change - config_take < config_margin)
      config_margin = config_change - config_take;
    if (monitoring && config_change - config_take < CORE_PERIOD)
      fail("config_data changed within a core cycle of being taken");
  end

  always @(posedge clk_core) begin
    if (u_control.config_take && monitoring) begin
      config_take = $realtime;
      if (config_take - config_change < config_margin)
        config_margin = config_take - config_change;
      if (config_take - config_change < CORE_PERIOD)
        fail("config_data taken within a core cycle of a change");
      if (!known_copy(config_data[73:0]))
        fail($sformatf("core took copy %019h that was never written", config_data[73:0]));
    end
  end

  // monitor: status data is stable around the register block taking it
  realtime status_change = 0;
  realtime status_take = -1.0e9;
  realtime status_margin = 1.0e9;
  int status_gap = 0;
  int status_gap_max = 0;

  always @(status_data) begin
    status_change = $realtime;
    if (monitoring && status_change - status_take < status_margin)
      status_margin = status_change - status_take;
    if (monitoring && status_change - status_take < REG_PERIOD)
      fail("status_data changed within a register cycle of being taken");
  end

  always @(posedge clk_reg) begin
    if (u_registers.status_capture && !reg_logic_reset && monitoring) begin
      status_take = $realtime;
      if (status_take - status_change < status_margin)
        status_margin = status_take - status_change;
      if (status_take - status_change < REG_PERIOD)
        fail("status_data taken within a register cycle of a change");
    end
  end

  // monitor: data held while the request is high
  logic        last_config_request = 1'b0;
  logic [74:0] last_config_data;
  logic        last_status_request = 1'b0;
  logic [35:0] last_status_data;

  logic last_config_idle = 1'b1;

  always @(posedge clk_reg) begin
    if (monitoring && last_config_request && config_request && config_data !== last_config_data)
      fail("config_data changed while config_request is high");
    if (monitoring && !last_config_idle && config_data !== last_config_data)
      fail("config_data changed while the handshake is not idle");
    last_config_request = config_request;
    last_config_data = config_data;
    last_config_idle = !config_request && !u_registers.config_ack_sync;
  end

  always @(posedge clk_core) begin
    if (monitoring && last_status_request && status_request && status_data !== last_status_data)
      fail("status_data changed while status_request is high");
    last_status_request = status_request;
    last_status_data = status_data;
  end

  // monitor: status words arrive often enough outside resets
  always @(posedge clk_reg) begin
    if (reg_logic_reset || core_logic_reset || !rst_core_n || !rst_reg_n || !monitoring) begin
      status_gap = 0;
    end else if (u_registers.status_capture) begin
      status_gap = 0;
    end else begin
      status_gap++;
      if (status_gap > status_gap_max)
        status_gap_max = status_gap;
      if (status_gap == STATUS_GAP_LIMIT + 1)
        fail("no status word for more than 32 clk_reg cycles");
    end
  end

  // coverage: handshake phase, {request, acknowledge}, as each reset reaches the logic
  int config_phase_at_reg_reset[4] = '{0, 0, 0, 0};
  int config_phase_at_core_reset[4] = '{0, 0, 0, 0};
  int status_phase_at_reg_reset[4] = '{0, 0, 0, 0};
  int status_phase_at_core_reset[4] = '{0, 0, 0, 0};

  always @(posedge reg_logic_reset) begin
    if (monitoring) begin
      config_phase_at_reg_reset[{config_request, u_registers.config_ack_sync}]++;
      status_phase_at_reg_reset[{u_registers.status_request_sync, status_ack}]++;
    end
  end

  always @(posedge core_logic_reset) begin
    if (monitoring) begin
      config_phase_at_core_reset[{u_control.config_request_sync, config_ack}]++;
      status_phase_at_core_reset[{status_request, u_control.status_ack_sync}]++;
    end
  end

  task automatic check_phases(input string name, input int counts[4]);
    $display("  %s: idle %0d, requested %0d, acknowledged %0d, releasing %0d",
             name, counts[0], counts[2], counts[3], counts[1]);
    foreach (counts[i])
      if (counts[i] == 0)
        fail($sformatf("%s: a phase was never hit", name));
  endtask

  task automatic case_phase_coverage();
    begin_case("phase_coverage");
    check_phases("configuration at register reset", config_phase_at_reg_reset);
    check_phases("configuration at core reset", config_phase_at_core_reset);
    check_phases("status at register reset", status_phase_at_reg_reset);
    check_phases("status at core reset", status_phase_at_core_reset);
    end_case();
  endtask

  // monitor: read data is zero while the acknowledge is low
  always @(negedge clk_reg) begin
    if (monitoring && !reg_ack && reg_rdata != '0)
      fail("reg_rdata not zero while reg_ack is low");
  end

  // cases
  logic [31:0] value;
  int applies_before;

  task automatic case_reset_values();
    begin_case("reset_values");
    expect_read(ID, 32'h4149_5501);
    expect_read(ATTR_COUNT, 32'd1);
    expect_read(INDEX_BASE_LO, 32'd0);
    expect_read(INDEX_BASE_HI, 32'd0);
    expect_read(VERTEX_BASE_LO, 32'd0);
    expect_read(VERTEX_BASE_HI, 32'd0);
    expect_read(CONTROL, 32'd0);
    expect_read(PERF_ISSUES, 32'd0);
    expect_read(PERF_SPAN, 32'd0);
    wait_status(32'hFFFF_FFFF, STATUS_IDLE, 50, "idle after reset");
    if (cfg_valid || cfg_waiting || core_copy() !== {4'd1, 36'd0, 34'd0})
      fail("core copy is not the reset copy");
    if (!config_need)
      fail("config_need low after the core reset");
    end_case();
  endtask

  task automatic case_register_map();
    begin_case("register_map");
    reg_write(INDEX_BASE_LO, 32'hFFFF_FFFF);
    expect_read(INDEX_BASE_LO, 32'hFFFF_FFF0);
    reg_write(INDEX_BASE_HI, 32'hFFFF_FFFF);
    expect_read(INDEX_BASE_HI, 32'h0000_00FF);
    reg_write(VERTEX_BASE_LO, 32'hFFFF_FFFF);
    expect_read(VERTEX_BASE_LO, 32'hFFFF_FFC0);
    reg_write(VERTEX_BASE_HI, 32'hFFFF_FFFF);
    expect_read(VERTEX_BASE_HI, 32'h0000_00FF);
    reg_write(ATTR_COUNT, 32'hFFFF_FFF7);
    expect_read(ATTR_COUNT, 32'd7);

    // read-only and unmapped addresses
    reg_write(ID, 32'h0);
    expect_read(ID, 32'h4149_5501);
    reg_write(PERF_ISSUES, 32'hFFFF);
    expect_read(PERF_ISSUES, 32'd0);
    reg_write(PERF_SPAN, 32'hFFFF);
    expect_read(PERF_SPAN, 32'd0);
    reg_write(STATUS, 32'hF);
    reg_write(8'h28, 32'hFFFF_FFFF);
    expect_read(8'h28, 32'd0);
    expect_read(8'hFC, 32'd0);
    expect_read(CONTROL, 32'd0);

    // low address bits ignored
    reg_write(INDEX_BASE_HI | 8'h3, 32'h0000_005A);
    expect_read(INDEX_BASE_HI | 8'h1, 32'h0000_005A);
    expect_read(ID | 8'h2, 32'h4149_5501);

    wait_settled("register_map settle");
    check_core_copy(model_copy(), "register_map");
    expect_read(INDEX_BASE_LO, {model_index_base[31:4], 4'd0});
    end_case();
  endtask

  task automatic case_attr_count_saturation();
    logic [31:0] writes[10] = '{32'd0, 32'd1, 32'd7, 32'd12, 32'd13, 32'd15, 32'h20, 32'h1C, 32'h3, 32'hFFFF_FFF0};
    logic [31:0] expected[10] = '{32'd1, 32'd1, 32'd7, 32'd12, 32'd12, 32'd12, 32'd1, 32'd12, 32'd3, 32'd1};
    begin_case("attr_count_saturation");
    foreach (writes[i]) begin
      reg_write(ATTR_COUNT, writes[i]);
      expect_read(ATTR_COUNT, expected[i]);
    end
    wait_settled("saturation settle");
    check_core_copy(model_copy(), "saturation");
    end_case();
  endtask

  task automatic case_config_apply_idle();
    logic [39:0] index_written = 40'hAB_1234_5670;
    logic [39:0] vertex_written = 40'hCD_CAFE_BA40;
    begin_case("config_apply_idle");
    applies_before = apply_count;
    reg_write(ATTR_COUNT, 32'd4);
    reg_read(STATUS, value);
    if (!value[3] || value[0])
      fail($sformatf("STATUS 0x%0h right after a write", value));
    reg_write(INDEX_BASE_LO, 32'h1234_5670);
    reg_write(INDEX_BASE_HI, 32'h0000_00AB);
    reg_write(VERTEX_BASE_LO, 32'hCAFE_BA40);
    reg_write(VERTEX_BASE_HI, 32'h0000_00CD);
    wait_settled("apply at idle");
    check_core_copy({4'd4, index_written[39:4], vertex_written[39:6]}, "apply at idle");
    check_core_copy(model_copy(), "apply at idle, model");
    if (apply_count == applies_before)
      fail("no cfg_apply seen");
    if (cfg_waiting || config_need)
      fail("cfg_waiting or config_need high after apply");
    end_case();
  endtask

  // poll STATUS for a while and require the copy to read as waiting throughout
  task automatic expect_waiting(input int polls, input string what);
    for (int i = 0; i < polls; i++) begin
      reg_read(STATUS, value);
      if ((value & (STATUS_CONFIG_WAITING | STATUS_IDLE)) != STATUS_CONFIG_WAITING) begin
        fail($sformatf("%s: STATUS 0x%0h after %0d polls", what, value, i));
        break;
      end
    end
  endtask

  task automatic case_config_wait_busy();
    logic [73:0] copy_before;
    begin_case("config_wait_busy");
    copy_before = core_copy();
    @(negedge clk_core);
    front_idle = 1'b0;
    applies_before = apply_count;

    // single copies replace one another while the core is busy
    for (int i = 0; i < 4; i++) begin
      reg_write(ATTR_COUNT, 32'(2 + i));
      expect_waiting(40, $sformatf("copy %0d while busy", i));
    end

    // several copies queue while the core is busy
    program_config(4'd9, 40'h11_2222_3330, 40'h44_5555_6640);
    program_config(4'd2, 40'h77_0000_0010, 40'h08_0000_0040);
    expect_waiting(100, "configuration while busy");
    if (!cfg_waiting)
      fail("cfg_waiting low while a copy waits");
    if (core_copy() !== copy_before || apply_count != applies_before)
      fail("copy applied while busy");

    // back end busy alone also holds the copy
    @(negedge clk_core);
    front_idle = 1'b1;
    back_idle = 1'b0;
    expect_waiting(20, "back end busy");
    if (apply_count != applies_before)
      fail("copy applied while the back end is busy");

    @(negedge clk_core);
    back_idle = 1'b1;
    wait_settled("apply after busy");
    check_core_copy(model_copy(), "apply after busy");
    if (apply_count != applies_before + 1)
      fail($sformatf("%0d applies for one idle period", apply_count - applies_before));
    end_case();
  endtask

  task automatic case_invalidate();
    logic [73:0] copy_before;
    begin_case("invalidate");
    copy_before = core_copy();
    applies_before = apply_count;
    reg_write(CONTROL, 32'd1);
    reg_read(STATUS, value);
    if (!value[3])
      fail("CONFIG_WAITING low after INVALIDATE");
    wait_settled("invalidate");
    if (apply_count != applies_before + 1)
      fail($sformatf("%0d applies after INVALIDATE", apply_count - applies_before));
    check_core_copy(copy_before, "invalidate");

    applies_before = apply_count;
    reg_write(CONTROL, 32'd0);
    reg_write(CONTROL, 32'hFFFF_FFFE);
    reg_cycles(100);
    if (apply_count != applies_before)
      fail("CONTROL write without INVALIDATE sent a copy");
    end_case();
  endtask

  task automatic case_errors_and_counters();
    begin_case("errors_and_counters");
    @(negedge clk_core);
    vertex_error = 1'b1;
    @(negedge clk_core);
    vertex_error = 1'b0;
    wait_status(32'hF, STATUS_IDLE | STATUS_VERTEX_ERROR, 20, "vertex error");
    @(negedge clk_core);
    index_error = 1'b1;
    @(negedge clk_core);
    index_error = 1'b0;
    wait_status(32'hF, STATUS_IDLE | STATUS_VERTEX_ERROR | STATUS_INDEX_ERROR, 20, "index error");

    // 3 back to back, then 1 after 11 idle cycles: span 15
    issue_pulses(3, 0);
    repeat (10) @(negedge clk_core);
    issue_pulses(1, 0);
    reg_cycles(40);
    expect_read(PERF_ISSUES, 32'd4);
    expect_read(PERF_SPAN, 32'd15);

    // apply clears the errors, not the counters
    reg_write(CONTROL, 32'd1);
    wait_settled("invalidate clears errors");
    wait_status(32'hF, STATUS_IDLE, 20, "errors cleared by apply");
    expect_read(PERF_ISSUES, 32'd4);
    expect_read(PERF_SPAN, 32'd15);

    // core reset clears errors and counters
    @(negedge clk_core);
    index_error = 1'b1;
    @(negedge clk_core);
    index_error = 1'b0;
    wait_status(32'hF, STATUS_IDLE | STATUS_INDEX_ERROR, 20, "index error again");
    pulse_core_reset(8 * CORE_PERIOD);
    wait_out_of_reset();
    wait_settled("core reset");
    wait_status(32'hF, STATUS_IDLE, 20, "errors cleared by core reset");
    expect_read(PERF_ISSUES, 32'd0);
    expect_read(PERF_SPAN, 32'd0);
    end_case();
  endtask

  task automatic case_counter_saturation();
    begin_case("counter_saturation");
    issue_pulses(1, 70000);
    issue_pulses(1, 0);
    reg_cycles(40);
    expect_read(PERF_ISSUES, 32'd2);
    expect_read(PERF_SPAN, 32'hFFFF);

    @(negedge clk_core);
    issue = 1'b1;
    repeat (70000) @(negedge clk_core);
    issue = 1'b0;
    reg_cycles(40);
    expect_read(PERF_ISSUES, 32'hFFFF);
    expect_read(PERF_SPAN, 32'hFFFF);

    pulse_core_reset(5 * CORE_PERIOD);
    wait_out_of_reset();
    wait_settled("counter reset");
    issue_pulses(1, 2);
    issue_pulses(1, 0);
    reg_cycles(40);
    expect_read(PERF_ISSUES, 32'd2);
    expect_read(PERF_SPAN, 32'd5);
    end_case();
  endtask

  task automatic case_core_reset_resend();
    logic [73:0] programmed;
    begin_case("core_reset_resend");
    program_config(4'd6, 40'h3C_0F0F_0F00, 40'hA5_5A5A_5A40);
    wait_settled("before core reset");
    programmed = model_copy();
    check_core_copy(programmed, "before core reset");

    pulse_core_reset(4 * CORE_PERIOD);
    while (!core_logic_reset)
      @(posedge clk_core);
    @(posedge clk_core);
    #1;
    if (cfg_valid || core_copy() !== {4'd1, 36'd0, 34'd0})
      fail("core copy not reset");
    if (!config_need)
      fail("config_need low in the core reset");
    wait_out_of_reset();
    wait_settled("resend");
    check_core_copy(programmed, "resend");
    if (config_need)
      fail("config_need high after the resend");
    end_case();
  endtask

  // core reset at every phase of a transfer
  task automatic case_core_reset_phases();
    int offset;
    begin_case("core_reset_phases");
    for (int step = 0; step < 120; step++) begin
      offset = 700 + step * 1370;
      copies = {};
      copies.push_back(core_copy());
      if (step % 3 == 2) begin
        @(negedge clk_core);
        front_idle = 1'b0;
      end
      fork
        begin
          reg_write(ATTR_COUNT, 32'(1 + step % 12));
          reg_write(INDEX_BASE_LO, 32'(step) << 8);
          reg_write(VERTEX_BASE_HI, 32'(step));
        end
        begin
          #(offset);
          pulse_core_reset((4 + step % 5) * CORE_PERIOD);
        end
      join
      wait_out_of_reset();
      @(negedge clk_core);
      front_idle = 1'b1;
      wait_settled($sformatf("core reset offset %0d ps", offset));
      check_core_copy(model_copy(), $sformatf("core reset offset %0d ps", offset));
    end
    end_case();
  endtask

  // register reset at every phase of a transfer
  task automatic case_register_reset_phases();
    int offset;
    logic [73:0] old_copy;
    bit busy;
    begin_case("register_reset_phases");
    for (int step = 0; step < 120; step++) begin
      offset = 300 + step * 1730;
      busy = step % 4 == 3;

      // start from a complete copy in force
      program_config(4'd3 + 4'(step % 2), 40'h21_4365_8700 + 40'(step << 4),
                     40'h12_3456_7800 + 40'(step << 6));
      wait_settled("old copy");
      old_copy = model_copy();
      copies = {};
      copies.push_back(old_copy);
      if (busy) begin
        @(negedge clk_core);
        front_idle = 1'b0;
      end

      // a new copy differing in every field, cut by the reset
      abort_access = 1'b0;
      fork
        begin
          for (int i = 0; i < 5 && !abort_access; i++) begin
            case (i)
              0: reg_write(ATTR_COUNT, 32'd11 - 32'(step % 2));
              1: reg_write(INDEX_BASE_LO, 32'hF0E0_D0C0 ^ (32'(step) << 4));
              2: reg_write(INDEX_BASE_HI, 32'h0000_009F);
              3: reg_write(VERTEX_BASE_LO, 32'h8070_6040 ^ (32'(step) << 6));
              default: reg_write(VERTEX_BASE_HI, 32'h0000_00E1);
            endcase
          end
        end
        begin
          #(offset);
          abort_access = 1'b1;
          pulse_reg_reset(4 * REG_PERIOD + (step % 3) * 1100);
        end
      join
      abort_access = 1'b0;
      model_reset();
      wait_out_of_reset();
      reg_cycles(100);
      if (busy) begin
        if (core_copy() !== old_copy)
          fail("copy applied while busy");
        @(negedge clk_core);
        front_idle = 1'b1;
        core_cycles(8);
      end
      if (!known_copy(core_copy()))
        fail($sformatf("offset %0d ps: core holds a mixed copy %019h", offset, core_copy()));
      if (cfg_waiting)
        fail($sformatf("offset %0d ps: copy still waiting", offset));
      if (config_request || config_ack || u_registers.config_ack_sync)
        fail($sformatf("offset %0d ps: configuration handshake not idle", offset));
      expect_read(ATTR_COUNT, 32'd1);
      expect_read(INDEX_BASE_LO, 32'd0);
      expect_read(VERTEX_BASE_HI, 32'd0);
      wait_settled($sformatf("offset %0d ps: idle after register reset", offset));

      // a later core reset waits for software
      if (step % 10 == 9) begin
        pulse_core_reset(6 * CORE_PERIOD);
        wait_out_of_reset();
        reg_cycles(200);
        if (cfg_valid)
          fail("core took a copy after a register reset without a write");
        wait_settled("core waiting after register reset");
      end
    end
    end_case();
  endtask

  // status crossing against resets of either side
  task automatic case_status_resets();
    int offset;
    begin_case("status_resets");
    for (int step = 0; step < 60; step++) begin
      offset = 200 + step * 310;
      fork
        issue_pulses(3, 1);
        begin
          #(offset);
          if (step % 2 == 0)
            pulse_core_reset(4 * CORE_PERIOD);
          else
            pulse_reg_reset(4 * REG_PERIOD);
        end
      join
      wait_out_of_reset();
      if (step % 2 == 0)
        wait_settled("status after core reset");
      else begin
        model_reset();
        program_config(4'd5, 40'h01_0000_0000, 40'h02_0000_0000);
      end
      wait_settled("status settle");

      // counters resume exactly after the resets
      pulse_core_reset(4 * CORE_PERIOD);
      wait_out_of_reset();
      wait_settled("status counters");
      issue_pulses(2, 5);
      reg_cycles(40);
      expect_read(PERF_ISSUES, 32'd2);
      expect_read(PERF_SPAN, 32'd7);
    end
    end_case();
  endtask

  task automatic case_access_during_core_reset();
    begin_case("access_during_core_reset");
    fork
      pulse_core_reset(40 * CORE_PERIOD);
      begin
        #(3 * CORE_PERIOD);
        expect_read(ID, 32'h4149_5501);
        expect_read(ATTR_COUNT, {28'd0, model_attr_count});
      end
    join
    wait_out_of_reset();
    wait_settled("after core reset");
    check_core_copy(model_copy(), "after core reset");
    end_case();
  endtask

  initial begin
    // Hold both resets at power-up. Flops without reset start random, so the monitors start
    // once the resets have reached every flop.
    begin_case("power_up");
    copies.push_back(model_copy());
    #(10 * REG_PERIOD);
    monitoring = 1'b1;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    wait_out_of_reset();
    reg_cycles(40);
    if (config_request || config_ack || cfg_waiting || cfg_valid)
      fail("configuration handshake busy after power-up");
    end_case();

    case_reset_values();
    case_register_map();
    case_attr_count_saturation();
    case_config_apply_idle();
    case_config_wait_busy();
    case_invalidate();
    case_errors_and_counters();
    case_counter_saturation();
    case_core_reset_resend();
    case_core_reset_phases();
    case_register_reset_phases();
    case_status_resets();
    case_access_during_core_reset();
    case_phase_coverage();

    $display("longest gap between status words: %0d clk_reg cycles", status_gap_max);
    $display("closest change of config_data to the core taking it: %0.0f ps", config_margin);
    $display("closest change of status_data to the register block taking it: %0.0f ps", status_margin);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // time-out
  initial begin
    #(64'd5_000_000_000);
    $display("FAIL time-out in %s", case_name);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
