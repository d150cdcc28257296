// ASAP7 sequential cells for Verilator

// The kit's models build these cells from UDP tables, which Verilator evaluates without the
// old-value semantics of an edge, so a chain of them shifts through every stage in one edge.
// These models give the same functions as the kit's Liberty and Verilog views.

`timescale 1ns/10ps

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= ~(SE ? SI : D);
endmodule

module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;

  always @(posedge CLK)
    QN <= ~D;
endmodule

module DFFHQNx2_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;

  always @(posedge CLK)
    QN <= ~D;
endmodule

module DFFHQNx3_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;

  always @(posedge CLK)
    QN <= ~D;
endmodule

// latch the enable while the clock is low
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  always_latch
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule

module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  always_latch
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule

module ICGx3_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  always_latch
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule

module ICGx4_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  always_latch
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule
