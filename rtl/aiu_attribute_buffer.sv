// Lane attribute buffer

module aiu_attribute_buffer #(
  parameter int WORDS = 36
) (
  input  logic                         clk,
  input  logic                         scan_enable,
  // one word a cycle from an operand slot: scalar k of the three vertices
  input  logic                         write,
  input  logic [5:0]                   write_word,
  input  logic                         write_slot,
  input  logic [3:0]                   write_scalar,
  input  logic [1:0][2:0][11:0][31:0]  operand_attr,
  // the word of one evaluation
  input  logic [5:0]                   read_word,
  output logic [2:0][31:0]             read_data
);

  // Groups hold N words each, in a ring of WORDS words, so that several groups
  // can wait for the lanes with their operand slots already free.

  // select the word to copy
  logic [2:0][31:0] write_data;

  always_comb begin
    for (int vertex = 0; vertex < 3; vertex++) begin
      write_data[vertex] = operand_attr[write_slot][vertex][write_scalar];
    end
  end

  // one gated word each
  logic [2:0][31:0] word_data [WORDS];

  for (genvar word = 0; word < WORDS; word++) begin : g_word
    logic             gated_clk;
    logic [2:0][31:0] value;

    aiu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write & (write_word == 6'(word))),
      .scan_enable (scan_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= write_data;
    end

    assign word_data[word] = value;
  end

  assign read_data = word_data[read_word];

endmodule
