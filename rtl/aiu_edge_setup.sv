// Edge function operands

module aiu_edge_setup (
  input  logic [15:0] pixel_x,
  input  logic [15:0] pixel_y,
  input  logic [23:0] first_x,
  input  logic [23:0] first_y,
  input  logic [23:0] second_x,
  input  logic [23:0] second_y,
  output logic [24:0] span_x,
  output logic [24:0] span_y,
  output logic [25:0] offset_x,
  output logic [25:0] offset_y
);

  // form the differences
  // E(a, b, p) = span_x*offset_y - span_y*offset_x, with p = 256*pixel + 128 at sample (0,0).
  assign span_x = {second_x[23], second_x} - {first_x[23], first_x};
  assign span_y = {second_y[23], second_y} - {first_y[23], first_y};
  assign offset_x = {2'b00, pixel_x, 8'h80} - {{2{first_x[23]}}, first_x};
  assign offset_y = {2'b00, pixel_y, 8'h80} - {{2{first_y[23]}}, first_y};

endmodule
