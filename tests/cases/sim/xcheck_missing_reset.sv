// Missing reset on cfg_valid

`timescale 1ns/1ps

module aiu_xcheck_fault;

  // hold the register's input unknown until the core logic reset has ended
  // This is what the netlist does when the reset term of cfg_valid is left out. The register
  // loads only when a configuration is applied, so it keeps the unknown value afterwards.
  initial begin
    force aiu_xcheck_tb.dut.\u_control.cfg_valid$_SDFFE_PP0P_ .D = 1'bx;
    $display("xcheck fault: u_control.cfg_valid gets no reset");
    wait (aiu_xcheck_tb.core_rise_edge >= 0);
    wait (aiu_xcheck_tb.core_edges >= aiu_xcheck_tb.core_rise_edge + 5);
    release aiu_xcheck_tb.dut.\u_control.cfg_valid$_SDFFE_PP0P_ .D;
  end

endmodule
