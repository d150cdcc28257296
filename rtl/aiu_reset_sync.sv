// Reset synchronizer

module aiu_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic port_reset,
  output logic logic_reset
);

  logic stage1;
  logic stage2;
  logic stage3;

  // synchronize both edges, so that the port registers see the assertion on a clock edge
  always_ff @(posedge clk) begin
    stage1 <= reset_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // clear the port registers one cycle before the logic behind them
  assign port_reset = scan_mode ? !reset_n : !stage2;
  assign logic_reset = scan_mode ? !reset_n : !stage3;

endmodule
