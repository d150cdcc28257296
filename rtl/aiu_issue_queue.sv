// Issue queue

module aiu_issue_queue (
  input  logic       clk,
  input  logic       logic_reset,
  input  logic       push,
  input  logic [3:0] push_entry,
  input  logic       pop,
  output logic       head_valid,
  output logic [3:0] head_entry
);

  logic [15:0][3:0] entries;
  logic [4:0]       tail;
  logic [4:0]       head;

  // Write the tail place in every cycle, so that only the data comes late from the reorder
  // loop. The place is always free: the reader holds one of the 16 entries while others wait,
  // so at most 15 ever wait here.
  always_ff @(posedge clk) begin
    entries[tail[3:0]] <= push_entry;
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      tail <= 5'd0;
      head <= 5'd0;
    end else begin
      if (push)
        tail <= tail + 5'd1;
      if (pop)
        head <= head + 5'd1;
    end
  end

  assign head_valid = head != tail;
  assign head_entry = entries[head[3:0]];

endmodule
