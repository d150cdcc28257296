// Output stage

module aiu_output_stage #(
  parameter int ROWS = 24
) (
  input  logic             clk,
  input  logic             port_reset,
  input  logic             logic_reset,
  input  logic [3:0]       attr_count,
  // oldest group, once its results and LOD are known
  input  logic             group_available,
  input  logic [15:0]      group_x,
  input  logic [15:0]      group_y,
  input  logic [15:0]      group_triangle,
  input  logic [3:0]       group_cover,
  input  logic [15:0]      group_lod,
  output logic             group_taken,
  // result store, one row a beat in allocation order
  output logic [4:0]       read_row,
  input  logic [3:0][31:0] read_data,
  output logic             row_released,
  // shader-core port
  output logic             out_valid,
  input  logic             out_ready,
  output logic [191:0]     out_data,
  output logic             out_last,
  output logic             empty
);

  // count beats per pixel
  logic [1:0] last_beat;

  assign last_beat = (attr_count > 4'd8) ? 2'd2 : ((attr_count > 4'd4) ? 2'd1 : 2'd0);

  // hold the group being sent
  logic        active;
  logic [15:0] x;
  logic [15:0] y;
  logic [15:0] triangle;
  logic [15:0] lod;
  logic [3:0]  covered;
  logic [1:0]  sample;
  logic [1:0]  beat;
  logic [4:0]  row;
  logic        push_ready;
  logic        push;
  logic        pixel_end;
  logic        group_end;
  logic [3:0]  later;
  logic [1:0]  next_sample;
  logic        skid_valid;
  logic        skid_last;
  logic        port_free;
  logic [191:0] skid_data;

  assign push_ready = ~skid_valid;
  assign push = active & push_ready;
  assign pixel_end = beat == last_beat;

  // find the next covered sample
  always_comb begin
    later = covered & ~((4'b0010 << sample) - 4'd1);
    next_sample = later[0] ? 2'd0 : (later[1] ? 2'd1 : (later[2] ? 2'd2 : 2'd3));
  end

  assign group_end = pixel_end & (later == 4'd0);
  assign group_taken = group_available & (~active | (push & group_end));

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      active <= 1'b0;
      row <= 5'd0;
    end else begin
      if (push) begin
        row <= (row == 5'(ROWS - 1)) ? 5'd0 : row + 5'd1;
      end
      if (group_taken) begin
        active <= 1'b1;
      end else if (push & group_end) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (group_taken) begin
      x <= group_x;
      y <= group_y;
      triangle <= group_triangle;
      lod <= group_lod;
      covered <= group_cover;
      sample <= group_cover[0] ? 2'd0 : (group_cover[1] ? 2'd1 : (group_cover[2] ? 2'd2 : 2'd3));
      beat <= 2'd0;
    end else if (push) begin
      if (pixel_end) begin
        sample <= next_sample;
        beat <= 2'd0;
      end else begin
        beat <= beat + 2'd1;
      end
    end
  end

  assign read_row = row;
  assign row_released = push;

  // mask scalars at or above N
  logic [191:0] beat_data;
  logic [3:0]   column_valid;

  for (genvar column = 0; column < 4; column++) begin : g_column
    assign column_valid[column] = ({2'b00, beat, 2'(column)} < {2'b00, attr_count});
  end

  // format the beat
  assign beat_data = {y + {15'd0, sample[1]}, x + {15'd0, sample[0]}, triangle, lod,
                      read_data[3] & {32{column_valid[3]}},
                      read_data[2] & {32{column_valid[2]}},
                      read_data[1] & {32{column_valid[1]}},
                      read_data[0] & {32{column_valid[0]}}};

  // Two-entry skid buffer: the port register and one skid register. out_ready
  // feeds only their load enables, because a beat offered from a flop is taken
  // on the same edge that must replace it; a registered ready would let the
  // consumer take a beat twice. The formatter sees only the registered skid state.

  assign port_free = ~out_valid | out_ready;

  always_ff @(posedge clk) begin
    if (port_reset) begin
      out_valid <= 1'b0;
    end else if (port_free) begin
      out_valid <= skid_valid | push;
    end
  end

  always_ff @(posedge clk) begin
    if (port_free) begin
      out_data <= skid_valid ? skid_data : beat_data;
      out_last <= skid_valid ? skid_last : pixel_end;
    end
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      skid_valid <= 1'b0;
    end else if (port_free) begin
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (~port_free & push) begin
      skid_data <= beat_data;
      skid_last <= pixel_end;
    end
  end

  assign empty = ~active & ~skid_valid & ~out_valid;

endmodule
