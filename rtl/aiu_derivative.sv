// Derivative unit

module aiu_derivative (
  input  logic        clk,
  input  logic        logic_reset,
  input  logic        single_scalar,
  // u and v of samples 0 to 2 from the result bus
  input  logic        sample_valid,
  input  logic [2:0]  sample_kind,
  input  logic [31:0] sample_value,
  // one LOD per group, in order
  output logic        lod_valid,
  output logic [15:0] lod
);

  // sample kinds: 0 u(0,0), 1 v(0,0), 2 u(1,0), 3 v(1,0), 4 u(0,1), 5 v(0,1)
  localparam logic [2:0] KIND_U00 = 3'd0;
  localparam logic [2:0] KIND_V00 = 3'd1;

  // keep the values at sample (0,0)
  logic [31:0] u_origin;
  logic [31:0] v_origin;

  always_ff @(posedge clk) begin
    if (sample_valid & (sample_kind == KIND_U00)) begin
      u_origin <= sample_value;
    end
    if (sample_valid & (sample_kind == KIND_V00)) begin
      v_origin <= sample_value;
    end
  end

  // subtract the values at (0,0)
  logic        difference_start;
  logic [31:0] origin;
  logic [31:0] difference;

  assign difference_start = sample_valid & (sample_kind[2] | sample_kind[1]);
  assign origin = sample_kind[0] ? v_origin : u_origin;

  aiu_fp_add u_difference (
    .clk (clk),
    .a   (sample_value),
    .b   ({~origin[31], origin[30:0]}),
    .sum (difference)
  );

  // square the differences
  logic [31:0] square;

  aiu_fp_mul u_squarer (
    .clk     (clk),
    .a       (difference),
    .b       (difference),
    .product (square)
  );

  // carry the tags
  logic [7:0] difference_valid;
  logic [7:0] difference_v;
  logic [7:0] difference_y;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      difference_valid <= '0;
    end else begin
      difference_valid <= {difference_valid[6:0], difference_start};
    end
    difference_v <= {difference_v[6:0], sample_kind[0]};
    difference_y <= {difference_y[6:0], sample_kind[2]};
  end

  // sum the squares
  // With N = 1 there is no v, and each square of u gets +0 added.
  logic        square_valid;
  logic        sum_start;
  logic [31:0] held_square;
  logic [31:0] sum;

  assign square_valid = difference_valid[7];
  assign sum_start = square_valid & (single_scalar | difference_v[7]);

  always_ff @(posedge clk) begin
    if (square_valid & ~difference_v[7]) begin
      held_square <= square;
    end
  end

  aiu_fp_add u_sum (
    .clk (clk),
    .a   (single_scalar ? square : held_square),
    .b   (single_scalar ? 32'd0 : square),
    .sum (sum)
  );

  logic [3:0] sum_valid;
  logic [3:0] sum_y;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      sum_valid <= '0;
    end else begin
      sum_valid <= {sum_valid[2:0], sum_start};
    end
    sum_y <= {sum_y[2:0], difference_y[7]};
  end

  // form the LOD
  logic [30:0] sum_x;
  logic        lod_start;
  logic [1:0]  lod_delay;
  logic        unused_sum_sign;

  assign unused_sum_sign = sum[31];
  assign lod_start = sum_valid[3] & sum_y[3];

  always_ff @(posedge clk) begin
    if (sum_valid[3] & ~sum_y[3]) begin
      sum_x <= sum[30:0];
    end
  end

  aiu_lod u_lod (
    .clk    (clk),
    .first  (sum_x),
    .second (sum[30:0]),
    .lod    (lod)
  );

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      lod_delay <= '0;
    end else begin
      lod_delay <= {lod_delay[0], lod_start};
    end
  end

  assign lod_valid = lod_delay[1];

endmodule
