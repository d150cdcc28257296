// Lane attribute buffer

module aiu_attribute_buffer (
  input  logic                         clk,
  input  logic                         scan_enable,
  input  logic [3:0]                   attr_count,
  // copy of one operand slot
  input  logic                         load,
  input  logic                         load_slot,
  input  logic [1:0][2:0][11:0][31:0]  operand_attr,
  // scalar k of the three vertices
  input  logic [3:0]                   read_scalar,
  output logic [2:0][31:0]             read_data
);

  logic [2:0][31:0] scalar_data [12];

  // gate each scalar below N
  for (genvar scalar = 0; scalar < 12; scalar++) begin : g_scalar
    logic             gated_clk;
    logic [2:0][31:0] value;

    aiu_clock_gate u_gate (
      .clk         (clk),
      .enable      (load & (attr_count > 4'(scalar))),
      .scan_enable (scan_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      for (int vertex = 0; vertex < 3; vertex++) begin
        value[vertex] <= operand_attr[load_slot][vertex][scalar];
      end
    end

    assign scalar_data[scalar] = value;
  end

  assign read_data = scalar_data[read_scalar];

endmodule
