// Result store

module aiu_result_store #(
  parameter int ROWS = 24
) (
  input  logic                    clk,
  input  logic                    scan_enable,
  // one scalar a cycle from the lanes
  input  logic                    write_enable,
  input  logic [4:0]              write_row,
  input  logic [1:0]              write_column,
  input  logic [31:0]             write_data,
  // one beat of four scalars a cycle to the output
  input  logic [4:0]              read_row,
  output logic [3:0][31:0]        read_data
);

  logic [3:0][31:0] row_data [ROWS];

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    for (genvar column = 0; column < 4; column++) begin : g_column
      logic        gated_clk;
      logic [31:0] word;

      // gate each word
      aiu_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_enable & (write_row == 5'(row)) & (write_column == 2'(column))),
        .scan_enable (scan_enable),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        word <= write_data;
      end

      assign row_data[row][column] = word;
    end
  end

  assign read_data = row_data[read_row];

endmodule
