// Core control

module aiu_core_control (
  input  logic        clk,
  input  logic        logic_reset,
  input  logic        config_request,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [74:0] config_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        config_ack,
  output logic        config_need,
  output logic        status_request,
  output logic [35:0] status_data,
  input  logic        status_ack,
  output logic [3:0]  cfg_attr_count,
  output logic [39:4] cfg_index_base,
  output logic [39:6] cfg_vertex_base,
  output logic        cfg_apply,
  output logic        cfg_valid,
  output logic        cfg_waiting,
  input  logic        front_idle,
  input  logic        back_idle,
  input  logic        vertex_error,
  input  logic        index_error,
  input  logic        issue
);

  logic        config_request_sync;
  logic        config_take;
  logic [74:0] shadow;
  logic        shadow_seq;
  logic        applied_seq;
  logic        reported_seq;

  logic        vertex_error_seen;
  logic        index_error_seen;
  logic [15:0] perf_issues;
  logic [15:0] perf_span;
  logic [15:0] since_first;
  logic [15:0] since_first_next;
  logic        issue_seen;

  logic        status_ack_sync;
  logic [3:0]  status_settle;
  logic        status_load;

  // configuration handshake
  aiu_sync u_config_request_sync (
    .clk (clk),
    .d   (config_request),
    .q   (config_request_sync)
  );

  assign config_take = config_request_sync && !config_ack;

  // Leave the acknowledge without reset. It follows the synchronized request, so a core reset
  // never lowers it before the register block has seen it, and the request is never taken twice.
  always_ff @(posedge clk) begin
    config_ack <= config_request_sync;
  end

  always_ff @(posedge clk) begin
    if (config_take)
      shadow <= config_data;
  end

  assign shadow_seq = shadow[74];

  // A copy taken during the reset is dropped here and arrives again through config_need.
  always_ff @(posedge clk) begin
    if (logic_reset)
      cfg_waiting <= 1'b0;
    else if (config_take)
      cfg_waiting <= 1'b1;
    else if (cfg_apply)
      cfg_waiting <= 1'b0;
  end

  // apply at idle
  assign cfg_apply = cfg_waiting && front_idle && back_idle;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      cfg_attr_count <= 4'd1;
      cfg_index_base <= '0;
      cfg_vertex_base <= '0;
      cfg_valid <= 1'b0;
      applied_seq <= 1'b0;
      config_need <= 1'b1;
    end else if (cfg_apply) begin
      cfg_attr_count <= shadow[73:70];
      cfg_index_base <= shadow[69:34];
      cfg_vertex_base <= shadow[33:0];
      cfg_valid <= 1'b1;
      applied_seq <= shadow_seq;
      config_need <= 1'b0;
    end
  end

  // Report the inverse of a waiting copy's sequence bit. A copy that replaces a waiting one
  // has the sequence bit of the copy in force, and must not read as applied.
  assign reported_seq = cfg_waiting ? !shadow_seq : applied_seq;

  // sticky error bits
  always_ff @(posedge clk) begin
    if (logic_reset)
      vertex_error_seen <= 1'b0;
    else if (vertex_error)
      vertex_error_seen <= 1'b1;
    else if (cfg_apply)
      vertex_error_seen <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (logic_reset)
      index_error_seen <= 1'b0;
    else if (index_error)
      index_error_seen <= 1'b1;
    else if (cfg_apply)
      index_error_seen <= 1'b0;
  end

  // count issues
  always_ff @(posedge clk) begin
    if (logic_reset)
      perf_issues <= '0;
    else if (issue && perf_issues != 16'hFFFF)
      perf_issues <= perf_issues + 16'd1;
  end

  // count cycles from the first issue
  always_comb begin
    if (!issue_seen)
      since_first_next = 16'd1;
    else if (since_first != 16'hFFFF)
      since_first_next = since_first + 16'd1;
    else
      since_first_next = since_first;
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      issue_seen <= 1'b0;
      since_first <= '0;
      perf_span <= '0;
    end else begin
      if (issue) begin
        issue_seen <= 1'b1;
        perf_span <= since_first_next;
      end
      if (issue || issue_seen)
        since_first <= since_first_next;
    end
  end

  // status handshake
  aiu_sync u_status_ack_sync (
    .clk (clk),
    .d   (status_ack),
    .q   (status_ack_sync)
  );

  // A core reset drops a raised request, and the register block may still sample the old word
  // for three clk_reg cycles. Hold the word for 15 cycles after the reset to cover that.
  always_ff @(posedge clk) begin
    if (logic_reset)
      status_settle <= 4'd15;
    else if (status_settle != 4'd0)
      status_settle <= status_settle - 4'd1;
  end

  assign status_load = !status_request && !status_ack_sync && status_settle == 4'd0 && !logic_reset;

  always_ff @(posedge clk) begin
    if (logic_reset)
      status_request <= 1'b0;
    else if (status_load)
      status_request <= 1'b1;
    else if (status_ack_sync)
      status_request <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (status_load)
      status_data <= {front_idle && back_idle, vertex_error_seen, index_error_seen, reported_seq,
                      perf_span, perf_issues};
  end

endmodule
