// Texture LOD

module aiu_lod (
  input  logic        clk,
  input  logic [30:0] first,
  input  logic [30:0] second,
  output logic [15:0] lod
);

  // take the larger magnitude
  logic first_nan;
  logic second_nan;

  assign first_nan = (first[30:23] == 8'hFF) & (first[22:0] != 23'd0);
  assign second_nan = (second[30:23] == 8'hFF) & (second[22:0] != 23'd0);

  // register stage 1
  logic [7:0] exponent_1;
  logic [7:0] fraction_1;

  always_ff @(posedge clk) begin
    if (first_nan | second_nan) begin
      exponent_1 <= 8'hFF;
      fraction_1 <= 8'h80;
    end else if (first >= second) begin
      exponent_1 <= first[30:23];
      fraction_1 <= first[22:15];
    end else begin
      exponent_1 <= second[30:23];
      fraction_1 <= second[22:15];
    end
  end

  // halve the piecewise-linear log2
  logic [15:0] scaled;

  assign scaled = {{1'b0, exponent_1} - 9'd127, fraction_1[7:1]} + {15'd0, fraction_1[0]};

  // register stage 2
  always_ff @(posedge clk) begin
    if (exponent_1 == 8'hFF) begin
      lod <= 16'h7FFF;
    end else if (exponent_1 == 8'h00) begin
      lod <= 16'h8000;
    end else begin
      lod <= scaled;
    end
  end

endmodule
