// Clock gate wrapper

module aiu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_enable,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_enable),
    .GCLK (gated_clk)
  );

endmodule
