// Formal harness: the reorder buffer's clear bit against the wake condition that it stands for
//
// The fetch unit registers fill_mask from fill_mask_next, and the harness does the same from a
// free input. From the second cycle on, each entry's clear bit must equal
// (mask & ~fill_mask) == 0 for every input sequence, so the reorder loop wakes the same entries
// as the reduction of the registered fill did. Every other input is free.

module reorder_clear (
  input  logic        clk,
  input  logic        logic_reset,
  input  logic        reserve,
  input  logic        write_valid,
  input  logic [3:0]  write_entry,
  input  logic [1:0]  write_group,
  input  logic [2:0][5:0] write_slot,
  input  logic        finalize,
  input  logic [63:0] finalize_mask,
  input  logic [63:0] fill_mask_next,
  input  logic [15:0] read_select,
  input  logic [1:0]  read_group,
  input  logic [1:0]  read_vertex,
  input  logic [3:0]  issue_head,
  input  logic        release_entry_valid,
  input  logic [3:0]  release_entry
);

  logic [63:0] fill_mask;
  logic        started = 1'b0;

  // The bad task feeds the buffer the decoded slot unregistered, a fetch unit that the proof
  // must reject.
`ifdef BAD
  assign fill_mask = fill_mask_next;
`else
  always_ff @(posedge clk) begin
    fill_mask <= fill_mask_next;
  end
`endif

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  aiu_reorder_buffer dut (
    .clk                 (clk),
    .logic_reset         (logic_reset),
    .scan_enable         (1'b0),
    .entry_free_valid    (),
    .entry_free          (),
    .reserve             (reserve),
    .write_valid         (write_valid),
    .write_entry         (write_entry),
    .write_group         (write_group),
    .write_slot          (write_slot),
    .write_tile_x        ('0),
    .write_tile_y        ('0),
    .write_quad_address  ('0),
    .write_triangle      ('0),
    .write_cover         ('0),
    .finalize            (finalize),
    .finalize_mask       (finalize_mask),
    .fill_mask           (fill_mask),
    .fill_mask_next      (fill_mask_next),
    .issue_push          (),
    .issue_entry         (),
    .issue               (),
    .read_select         (read_select),
    .read_group          (read_group),
    .read_vertex         (read_vertex),
    .read_slot           (),
    .read_tile_x         (),
    .read_tile_y         (),
    .read_quad_address   (),
    .read_triangle       (),
    .read_cover          (),
    .issue_head          (issue_head),
    .issue_last_group    (),
    .release_entry_valid (release_entry_valid),
    .release_entry       (release_entry),
    .idle                ()
  );

  always_comb begin
    if (started) begin
      for (int e = 0; e < 16; e++)
        assert (dut.clear[e] == ((dut.mask[e] & ~fill_mask) == '0));
    end
  end

endmodule
