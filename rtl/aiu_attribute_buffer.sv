// Lane attribute buffer

module aiu_attribute_buffer #(
  parameter int WORDS = 36
) (
  input  logic                         clk,
  input  logic                         logic_reset,
  input  logic                         scan_enable,
  // one word a cycle from an operand slot: scalar k of the three vertices
  input  logic                         copy,
  input  logic [5:0]                   copy_word,
  input  logic [1:0][11:0]             copy_select,
  input  logic [1:0][2:0][11:0][31:0]  operand_attr,
  // the word of one evaluation
  input  logic [WORDS-1:0]             read_word,
  output logic [2:0][31:0]             read_data
);

  // Groups hold N words each, in a ring of WORDS words, so that several groups
  // can wait for the lanes with their operand slots already free.

  // stage the selected word
  // The select is one-hot by slot and scalar, so each select bit drives one AND
  // gate a bit of its word, and the word is registered before it fans out again to
  // the ring. A binary select fanned out to every bit of both slots.
  logic             staged;
  logic [5:0]       staged_word;
  logic             staged_clock;
  logic [2:0][31:0] staged_data;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      staged <= 1'b0;
    end else begin
      staged <= copy;
    end
  end

  always_ff @(posedge clk) begin
    if (copy) begin
      staged_word <= copy_word;
    end
  end

  aiu_clock_gate u_staged_gate (
    .clk         (clk),
    .enable      (copy),
    .scan_enable (scan_enable),
    .gated_clk   (staged_clock)
  );

  logic [2:0][31:0] selected;

  always_comb begin
    selected = '0;
    for (int slot = 0; slot < 2; slot++) begin
      for (int scalar = 0; scalar < 12; scalar++) begin
        for (int vertex = 0; vertex < 3; vertex++) begin
          selected[vertex] = selected[vertex] | ({32{copy_select[slot][scalar]}} & operand_attr[slot][vertex][scalar]);
        end
      end
    end
  end

  always_ff @(posedge staged_clock) begin
    staged_data <= selected;
  end

  // one gated word each
  logic [2:0][31:0] word_data [WORDS];

  for (genvar word = 0; word < WORDS; word++) begin : g_word
    logic             gated_clk;
    logic [2:0][31:0] value;

    aiu_clock_gate u_gate (
      .clk         (clk),
      .enable      (staged & (staged_word == 6'(word))),
      .scan_enable (scan_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= staged_data;
    end

    assign word_data[word] = value;
  end

  // read the one-hot word
  always_comb begin
    read_data = '0;
    for (int word = 0; word < WORDS; word++) begin
      read_data = read_data | ({96{read_word[word]}} & word_data[word]);
    end
  end

endmodule
