// Clock gate cell as a black box
//
// The proof reads only the reorder buffer's masks and state bits, which are clocked by clk; the
// payload behind the clock gates plays no part, so the cell is left without a model.

(* blackbox *)
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
endmodule
