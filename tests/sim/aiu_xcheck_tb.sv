// Four-state reset check

`timescale 1ns/1ps

module aiu_xcheck_tb;

  localparam realtime CORE_HALF = 0.625;
  localparam realtime REG_HALF = 2.5;
  localparam int RESET_CYCLES = 4;
  localparam logic [31:0] BLOCK_ID = 32'h4149_5501;

  logic         clk_core = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_core_n;
  logic         rst_reg_n;
  logic         rast_valid;
  logic         rast_first;
  logic [63:0]  rast_quad;
  logic [9:0]   rast_tile_x;
  logic [9:0]   rast_tile_y;
  logic         out_ready;
  logic         axi_arready;
  logic         axi_rvalid;
  logic [127:0] axi_rdata;
  logic [3:0]   axi_rid;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         reg_req;
  logic         reg_we;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in;

  wire          rast_ready;
  wire          out_valid;
  wire  [191:0] out_data;
  wire          out_last;
  wire          axi_arvalid;
  wire  [39:0]  axi_araddr;
  wire  [3:0]   axi_arid;
  wire  [7:0]   axi_arlen;
  wire  [2:0]   axi_arsize;
  wire  [1:0]   axi_arburst;
  wire          axi_rready;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [7:0]   scan_out;

  aiu dut (.*);

  // clocks
  // clk_reg starts 0.3 ns late, so that its edges never meet those of clk_core.
  always #(CORE_HALF) clk_core = ~clk_core;

  initial begin
    #0.3;
    forever #(REG_HALF) clk_reg = ~clk_reg;
  end

  // count clock edges from each reset pin's fall
  int  core_edges = -1;
  int  reg_edges = -1;
  int  core_fall_edge = -1;
  int  core_rise_edge = -1;
  int  reg_fall_edge = -1;
  int  reg_rise_edge = -1;
  bit  config_written = 1'b0;
  bit  configured = 1'b0;
  bit  register_busy = 1'b0;
  bit  finished = 1'b0;
  int  failures = 0;
  int  samples = 0;
  string first_failure = "";

  always @(posedge clk_core)
    if (core_fall_edge >= 0)
      core_edges++;

  always @(posedge clk_reg)
    if (reg_fall_edge >= 0)
      reg_edges++;

  // record one failed sample
  task automatic fail(input string message);
    failures++;
    if (first_failure == "")
      first_failure = message;
    if (failures <= 20)
      $display("xcheck: FAIL %0.3f ns %s", $realtime, message);
  endtask

  // check a one-bit control output
  task automatic check_control(input string name, input logic value, input bit want_known,
                               input bit want_level, input logic level, input string window);
    if (want_known && $isunknown(value))
      fail($sformatf("%s is %b %s", name, value, window));
    else if (want_level && value !== level)
      fail($sformatf("%s is %b, not %b, %s", name, value, level, window));
  endtask

  // sample clk_core outputs in the middle of the cycle
  always @(negedge clk_core) begin
    string window;
    bit known;
    bit in_reset;
    bit idle;
    if (core_fall_edge >= 0 && !finished) begin
      known = core_edges >= 3;
      in_reset = core_edges >= 3 && (core_rise_edge < 0 || core_edges <= core_rise_edge + 2);
      idle = core_rise_edge >= 0 && core_edges >= core_rise_edge + 5;
      if (in_reset)
        window = $sformatf("in the core reset, clk_core edge %0d after the fall", core_edges);
      else
        window = $sformatf("at clk_core edge %0d after the release", core_edges - core_rise_edge);
      if (known) begin
        samples++;
        check_control("rast_ready", rast_ready, 1'b1, in_reset || (idle && (!config_written || configured)),
                      configured, window);
        check_control("out_valid", out_valid, 1'b1, in_reset || idle, 1'b0, window);
        check_control("axi_arvalid", axi_arvalid, 1'b1, in_reset || idle, 1'b0, window);
        check_control("axi_rready", axi_rready, 1'b1, in_reset || idle, idle, window);
        if (out_valid === 1'b1) begin
          check_control("out_last", out_last, 1'b1, 1'b0, 1'b0, window);
          if ($isunknown(out_data))
            fail($sformatf("out_data is unknown while out_valid is high %s", window));
        end
        if (axi_arvalid === 1'b1 && $isunknown({axi_araddr, axi_arid, axi_arlen}))
          fail($sformatf("the AR fields are unknown while axi_arvalid is high %s", window));
        if (idle) begin
          check_control("u_tile0 ce_in", dut.\u_tile0.u_macro .ce_in, 1'b1, 1'b0, 1'b0, window);
          check_control("u_tile0 we_in", dut.\u_tile0.u_macro .we_in, 1'b1, 1'b0, 1'b0, window);
          check_control("u_tile1 ce_in", dut.\u_tile1.u_macro .ce_in, 1'b1, 1'b0, 1'b0, window);
          check_control("u_tile1 we_in", dut.\u_tile1.u_macro .we_in, 1'b1, 1'b0, 1'b0, window);
          check_control("u_index ce_in", dut.\u_index.u_macro .ce_in, 1'b1, 1'b0, 1'b0, window);
          check_control("u_index we_in", dut.\u_index.u_macro .we_in, 1'b1, 1'b0, 1'b0, window);
          check_control("u_vertex0 ce_in", dut.\u_vertex0.u_macro .ce_in, 1'b1, 1'b0, 1'b0, window);
          check_control("u_vertex0 we_in", dut.\u_vertex0.u_macro .we_in, 1'b1, 1'b0, 1'b0, window);
          check_control("u_vertex1 ce_in", dut.\u_vertex1.u_macro .ce_in, 1'b1, 1'b0, 1'b0, window);
          check_control("u_vertex1 we_in", dut.\u_vertex1.u_macro .we_in, 1'b1, 1'b0, 1'b0, window);
        end
        if (!in_reset && axi_arsize !== 3'b100)
          fail($sformatf("axi_arsize is %b, not 100, %s", axi_arsize, window));
        if (!in_reset && axi_arburst !== 2'b01)
          fail($sformatf("axi_arburst is %b, not 01, %s", axi_arburst, window));
      end
    end
  end

  // sample clk_reg outputs in the middle of the cycle
  always @(negedge clk_reg) begin
    string window;
    bit known;
    bit in_reset;
    bit idle;
    if (reg_fall_edge >= 0 && !finished) begin
      known = reg_edges >= 3;
      in_reset = reg_edges >= 3 && (reg_rise_edge < 0 || reg_edges <= reg_rise_edge + 2);
      idle = reg_rise_edge >= 0 && reg_edges >= reg_rise_edge + 5 && !register_busy;
      if (in_reset)
        window = $sformatf("in the register reset, clk_reg edge %0d after the fall", reg_edges);
      else
        window = $sformatf("at clk_reg edge %0d after the release", reg_edges - reg_rise_edge);
      if (known) begin
        samples++;
        check_control("reg_ack", reg_ack, 1'b1, in_reset || idle, 1'b0, window);
        if ($isunknown(reg_rdata))
          fail($sformatf("reg_rdata is %h %s", reg_rdata, window));
        else if (reg_ack === 1'b0 && reg_rdata !== '0)
          fail($sformatf("reg_rdata is %h while reg_ack is low %s", reg_rdata, window));
      end
    end
  end

  // follow each reset pin
  always @(negedge rst_core_n) begin
    core_fall_edge = 0;
    core_edges = 0;
  end

  always @(posedge rst_core_n)
    if (core_fall_edge >= 0)
      core_rise_edge = core_edges;

  always @(negedge rst_reg_n) begin
    reg_fall_edge = 0;
    reg_edges = 0;
  end

  always @(posedge rst_reg_n)
    if (reg_fall_edge >= 0)
      reg_rise_edge = reg_edges;

  // assert a reset and define the handshake inputs of its domain
  task automatic assert_core_reset();
    rst_core_n = 1'b0;
    rast_valid = 1'b0;
    out_ready = 1'b1;
    axi_arready = 1'b1;
    axi_rvalid = 1'b0;
  endtask

  task automatic assert_reg_reset();
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
  endtask

  // one four-phase register access
  // Address, direction and data go back to X outside the request, as the protocol allows.
  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] value,
                                 output logic [31:0] result);
    int waited;
    @(negedge clk_reg);
    register_busy = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? value : 32'bx;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge clk_reg);
      waited++;
      if (waited > 16) begin
        fail($sformatf("no reg_ack within 16 clk_reg cycles of a request to %h", address));
        break;
      end
    end
    result = reg_rdata;
    reg_req = 1'b0;
    reg_we = 1'bx;
    reg_addr = 8'bx;
    reg_wdata = 32'bx;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge clk_reg);
      waited++;
      if (waited > 16) begin
        fail("reg_ack stays high 16 clk_reg cycles after the request fell");
        break;
      end
    end
    register_busy = 1'b0;
  endtask

  string reset_order = "together";
  int idle_core_cycles = 800;
  int settle_core_cycles = 200;
  logic [31:0] result;
  int waited;
  realtime write_time;

  initial begin
    void'($value$plusargs("idle_core_cycles=%d", idle_core_cycles));
    void'($value$plusargs("reset_order=%s", reset_order));
    $display("xcheck: every input unknown but clocks and scan controls");
    repeat (8) @(negedge clk_reg);

    // reset both domains
    if (reset_order == "together") begin
      $display("xcheck: both resets low for %0d clk_reg cycles from %0.3f ns", RESET_CYCLES, $realtime);
      @(negedge clk_reg);
      assert_core_reset();
      assert_reg_reset();
      repeat (RESET_CYCLES) @(negedge clk_reg);
      rst_core_n = 1'b1;
      rst_reg_n = 1'b1;
    end else if (reset_order == "minimum") begin
      $display("xcheck: each reset low for %0d cycles of its own clock from %0.3f ns", RESET_CYCLES, $realtime);
      fork
        begin
          @(negedge clk_core);
          assert_core_reset();
          repeat (RESET_CYCLES) @(negedge clk_core);
          rst_core_n = 1'b1;
          $display("xcheck: core reset released at %0.3f ns", $realtime);
        end
        begin
          @(negedge clk_reg);
          assert_reg_reset();
          repeat (RESET_CYCLES) @(negedge clk_reg);
          rst_reg_n = 1'b1;
          $display("xcheck: register reset released at %0.3f ns", $realtime);
        end
      join
    end else begin
      $display("xcheck: unknown reset order %s", reset_order);
      $display("XCHECK FAIL");
      $finish;
    end
    $display("xcheck: resets released at %0.3f ns", $realtime);

    // hold the design idle
    repeat (idle_core_cycles) @(negedge clk_core);
    $display("xcheck: idle for %0d clk_core and %0d clk_reg cycles after the release, %0d samples, %0d failures",
             core_edges - core_rise_edge, reg_edges - reg_rise_edge, samples, failures);

    // read the block identifier
    register_access(1'b0, 8'h00, 32'bx, result);
    $display("xcheck: ID reads %h", result);
    if (result !== BLOCK_ID)
      fail($sformatf("ID reads %h, not %h", result, BLOCK_ID));

    // write N and wait for the core to apply the configuration
    config_written = 1'b1;
    write_time = $realtime;
    register_access(1'b1, 8'h04, 32'd4, result);
    waited = 0;
    while (rast_ready !== 1'b1 && waited < 400) begin
      @(negedge clk_core);
      waited++;
    end
    if (rast_ready === 1'b1) begin
      $display("xcheck: rast_ready high %0.3f ns after the ATTR_COUNT request", $realtime - write_time);
      configured = 1'b1;
    end else begin
      fail("rast_ready stays low 400 clk_core cycles after the ATTR_COUNT write");
    end

    // stay idle with the configuration applied
    repeat (settle_core_cycles) @(negedge clk_core);
    finished = 1'b1;

    $display("xcheck: %0d samples, %0d failures", samples, failures);
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("xcheck: first failure: %s", first_failure);
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
