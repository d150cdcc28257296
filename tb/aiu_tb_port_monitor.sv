// Reset rules at the ports

`timescale 1ns/1ps

module aiu_tb_port_monitor (
  input logic clk_core,
  input logic clk_reg,
  input logic rst_core_n,
  input logic rst_reg_n,
  input logic scan_mode,
  input logic rast_ready,
  input logic out_valid,
  input logic axi_arvalid,
  input logic axi_rready,
  input logic reg_ack
);

  int core_low_edges;
  int core_high_edges;
  bit core_running;
  int reg_low_edges;
  bit core_bypassed;
  bit reg_bypassed;
  int core_resets_seen;
  int reg_resets_seen;
  bit [3:0] core_reported;
  bit reg_reported;
  bit rready_reported;
  int errors;

  initial begin
    core_low_edges = 0;
    core_high_edges = 0;
    core_running = 1'b0;
    reg_low_edges = 0;
    core_bypassed = 1'b0;
    reg_bypassed = 1'b0;
    core_resets_seen = 0;
    reg_resets_seen = 0;
    core_reported = '0;
    reg_reported = 1'b0;
    rready_reported = 1'b0;
    errors = 0;
  end

  task automatic report(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns ports: %s", $realtime, message);
  endtask

  // Port registers enter reset two or three cycles after the pin falls, or at the first edge
  // when scan_mode bypasses the synchronizer
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      if (core_low_edges == 0) begin
        core_resets_seen++;
        core_reported = '0;
        core_running = core_high_edges > 8;
        core_bypassed = scan_mode;
      end
      core_low_edges++;
      core_high_edges = 0;

      // still out of reset after the second edge
      if (!core_bypassed && core_running && core_low_edges >= 2 && core_low_edges <= 3 &&
          !axi_rready && !core_reported[3]) begin
        core_reported[3] = 1'b1;
        report($sformatf("axi_rready fell at edge %0d of a core reset", core_low_edges - 1));
      end
      if (core_low_edges >= (core_bypassed ? 2 : 4)) begin
        if (rast_ready && !core_reported[0]) begin
          core_reported[0] = 1'b1;
          report("rast_ready high during a core reset");
        end
        if (out_valid && !core_reported[1]) begin
          core_reported[1] = 1'b1;
          report("out_valid high during a core reset");
        end
        if (axi_arvalid && !core_reported[2]) begin
          core_reported[2] = 1'b1;
          report("axi_arvalid high during a core reset");
        end
        if (axi_rready && !core_reported[3]) begin
          core_reported[3] = 1'b1;
          report("axi_rready high during a core reset");
        end
      end
    end else begin
      core_low_edges = 0;
      core_high_edges++;
      if (core_high_edges > 8 && !axi_rready && !rready_reported) begin
        rready_reported = 1'b1;
        report("axi_rready low while the core is out of reset");
      end
    end
  end

  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      if (reg_low_edges == 0) begin
        reg_resets_seen++;
        reg_reported = 1'b0;
        reg_bypassed = scan_mode;
      end
      reg_low_edges++;
      if (reg_low_edges >= (reg_bypassed ? 2 : 4) && reg_ack && !reg_reported) begin
        reg_reported = 1'b1;
        report("reg_ack high during a register reset");
      end
    end else
      reg_low_edges = 0;
  end

endmodule
