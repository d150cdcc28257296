// Synchronizer model with random resolution

module aiu_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;
  logic held = 1'b0;

  // Resolve a new input value late at random, so every transition takes two or three cycles.
  always @(posedge clk) begin
    if (d != stage1 && !held && $urandom_range(1) == 1) begin
      held <= 1'b1;
    end else begin
      stage1 <= d;
      held <= 1'b0;
    end
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
