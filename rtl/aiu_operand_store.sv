// Operand store

module aiu_operand_store (
  input  logic                        clk,
  input  logic                        scan_enable,
  input  logic [1:0][2:0]             load,
  /* verilator lint_off UNUSEDSIGNAL */
  // bits 31:24 of x and y and word 15 carry no operand
  input  logic [255:0]                vertex0_data,
  input  logic [255:0]                vertex1_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0][2:0][23:0]       operand_x,
  output logic [1:0][2:0][23:0]       operand_y,
  output logic [1:0][2:0][31:0]       operand_w,
  output logic [1:0][2:0][11:0][31:0] operand_attr
);

  logic [1:0][2:0] bank_clock;

  // one gated bank for each slot and vertex, loaded straight from the SRAMs
  for (genvar k = 0; k < 2; k++) begin : g_slot
    for (genvar j = 0; j < 3; j++) begin : g_vertex
      aiu_clock_gate u_gate (
        .clk         (clk),
        .enable      (load[k][j]),
        .scan_enable (scan_enable),
        .gated_clk   (bank_clock[k][j])
      );

      logic [23:0]       x;
      logic [23:0]       y;
      logic [31:0]       w;
      logic [11:0][31:0] attr;

      always_ff @(posedge bank_clock[k][j]) begin
        x <= vertex0_data[23:0];
        y <= vertex0_data[55:32];
        w <= vertex0_data[95:64];
        for (int a = 0; a < 5; a++)
          attr[a] <= vertex0_data[32*(a+3) +: 32];
        for (int a = 5; a < 12; a++)
          attr[a] <= vertex1_data[32*(a-5) +: 32];
      end

      assign operand_x[k][j] = x;
      assign operand_y[k][j] = y;
      assign operand_w[k][j] = w;
      assign operand_attr[k][j] = attr;
    end
  end

endmodule
