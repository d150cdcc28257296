// Register block

module aiu_register_block (
  input  logic        clk,
  input  logic        port_reset,
  input  logic        logic_reset,
  input  logic        reg_req,
  input  logic        reg_we,
  /* verilator lint_off UNUSEDSIGNAL */
  // bits 1:0 are ignored by the register port
  input  logic [7:0]  reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        config_request,
  output logic [74:0] config_data,
  input  logic        config_ack,
  input  logic        config_need,
  input  logic        status_request,
  input  logic [35:0] status_data,
  output logic        status_ack
);

  localparam logic [31:0] BLOCK_ID = 32'h4149_5501;

  localparam logic [5:0] ADDRESS_ID             = 6'h00;
  localparam logic [5:0] ADDRESS_ATTR_COUNT     = 6'h01;
  localparam logic [5:0] ADDRESS_INDEX_BASE_LO  = 6'h02;
  localparam logic [5:0] ADDRESS_INDEX_BASE_HI  = 6'h03;
  localparam logic [5:0] ADDRESS_VERTEX_BASE_LO = 6'h04;
  localparam logic [5:0] ADDRESS_VERTEX_BASE_HI = 6'h05;
  localparam logic [5:0] ADDRESS_CONTROL        = 6'h06;
  localparam logic [5:0] ADDRESS_STATUS         = 6'h07;
  localparam logic [5:0] ADDRESS_PERF_ISSUES    = 6'h08;
  localparam logic [5:0] ADDRESS_PERF_SPAN      = 6'h09;

  logic        request_pin;
  logic        write_pin;
  logic [7:2]  address_pin;
  logic [31:0] write_data_pin;

  logic        access;
  logic        write_access;
  logic [31:0] read_value;

  logic [3:0]  attr_count;
  logic [3:0]  attr_count_written;
  logic [39:4] index_base;
  logic [39:6] vertex_base;
  logic        config_write;

  logic        config_ack_sync;
  logic        config_need_sync;
  logic        config_idle;
  logic        config_load;
  logic        config_resend;
  logic        write_waiting;
  logic        hold_loaded;
  logic [74:0] config_hold;
  logic        hold_seq;
  logic        next_seq;
  logic        config_waiting;

  logic        status_request_sync;
  logic        status_capture;
  logic        status_idle;
  logic        status_vertex_error;
  logic        status_index_error;
  logic        status_seq;
  logic [15:0] status_span;
  logic [15:0] status_issues;
  logic [1:0]  status_words;
  logic        status_fresh;

  // register port inputs
  always_ff @(posedge clk) begin
    if (port_reset)
      request_pin <= 1'b0;
    else
      request_pin <= reg_req;
  end

  always_ff @(posedge clk) begin
    write_pin <= reg_we;
    address_pin <= reg_addr[7:2];
    write_data_pin <= reg_wdata;
  end

  // start one access per request
  assign access = request_pin && !reg_ack && !logic_reset;
  assign write_access = access && write_pin;

  // acknowledge and read data
  always_ff @(posedge clk) begin
    if (port_reset) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else if (access) begin
      reg_ack <= 1'b1;
      reg_rdata <= write_pin ? '0 : read_value;
    end else if (!request_pin) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end
  end

  // clamp written N to 1..12
  always_comb begin
    if (write_data_pin[3:0] == 4'd0)
      attr_count_written = 4'd1;
    else if (write_data_pin[3:0] > 4'd12)
      attr_count_written = 4'd12;
    else
      attr_count_written = write_data_pin[3:0];
  end

  // configuration registers
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      attr_count <= 4'd1;
      index_base <= '0;
      vertex_base <= '0;
    end else if (write_access) begin
      case (address_pin)
        ADDRESS_ATTR_COUNT:     attr_count <= attr_count_written;
        ADDRESS_INDEX_BASE_LO:  index_base[31:4] <= write_data_pin[31:4];
        ADDRESS_INDEX_BASE_HI:  index_base[39:32] <= write_data_pin[7:0];
        ADDRESS_VERTEX_BASE_LO: vertex_base[31:6] <= write_data_pin[31:6];
        ADDRESS_VERTEX_BASE_HI: vertex_base[39:32] <= write_data_pin[7:0];
        default: ;
      endcase
    end
  end

  // mark the configuration as changed
  always_comb begin
    case (address_pin)
      ADDRESS_ATTR_COUNT,
      ADDRESS_INDEX_BASE_LO,
      ADDRESS_INDEX_BASE_HI,
      ADDRESS_VERTEX_BASE_LO,
      ADDRESS_VERTEX_BASE_HI: config_write = write_access;
      ADDRESS_CONTROL:        config_write = write_access && write_data_pin[0];
      default:                config_write = 1'b0;
    endcase
  end

  // read multiplexer
  always_comb begin
    read_value = '0;
    case (address_pin)
      ADDRESS_ID:             read_value = BLOCK_ID;
      ADDRESS_ATTR_COUNT:     read_value[3:0] = attr_count;
      ADDRESS_INDEX_BASE_LO:  read_value[31:4] = index_base[31:4];
      ADDRESS_INDEX_BASE_HI:  read_value[7:0] = index_base[39:32];
      ADDRESS_VERTEX_BASE_LO: read_value[31:6] = vertex_base[31:6];
      ADDRESS_VERTEX_BASE_HI: read_value[7:0] = vertex_base[39:32];
      ADDRESS_STATUS: begin
        read_value[0] = status_idle && !config_waiting;
        read_value[1] = status_vertex_error;
        read_value[2] = status_index_error;
        read_value[3] = config_waiting;
      end
      ADDRESS_PERF_ISSUES:    read_value[15:0] = status_issues;
      ADDRESS_PERF_SPAN:      read_value[15:0] = status_span;
      default: ;
    endcase
  end

  // configuration handshake
  aiu_sync u_config_ack_sync (
    .clk (clk),
    .d   (config_ack),
    .q   (config_ack_sync)
  );

  aiu_sync u_config_need_sync (
    .clk (clk),
    .d   (config_need),
    .q   (config_need_sync)
  );

  assign config_idle = !config_request && !config_ack_sync;
  assign config_load = config_idle && write_waiting && !logic_reset;
  assign config_resend = config_idle && !write_waiting && config_need_sync && hold_loaded && !logic_reset;

  // track writes not yet loaded
  always_ff @(posedge clk) begin
    if (logic_reset)
      write_waiting <= 1'b0;
    else if (config_write)
      write_waiting <= 1'b1;
    else if (config_load)
      write_waiting <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (logic_reset)
      hold_loaded <= 1'b0;
    else if (config_load)
      hold_loaded <= 1'b1;
  end

  // Take the first sequence bit after a register reset from the inverse of the reported one,
  // so that it is defined and differs from the copy in force.
  assign hold_seq = config_hold[74];
  assign next_seq = hold_loaded ? !hold_seq : !status_seq;

  // The held copy has no reset, so a register reset during a transfer cannot change the data
  // that the core may be sampling.
  always_ff @(posedge clk) begin
    if (config_load)
      config_hold <= {next_seq, attr_count, index_base, vertex_base};
  end

  // A register reset drops a raised request. This is safe because the reset lasts at least four
  // clk_reg cycles, which is longer than the core needs to sample or ignore it, and the held copy
  // changes only after a later write.
  always_ff @(posedge clk) begin
    if (logic_reset)
      config_request <= 1'b0;
    else if (config_load || config_resend)
      config_request <= 1'b1;
    else if (config_ack_sync)
      config_request <= 1'b0;
  end

  assign config_data = config_hold;

  // status handshake
  aiu_sync u_status_request_sync (
    .clk (clk),
    .d   (status_request),
    .q   (status_request_sync)
  );

  assign status_capture = status_request_sync && !status_ack;

  // Leave the acknowledge without reset. It follows the synchronized request, so a register
  // reset never acknowledges a word that the core is still changing.
  always_ff @(posedge clk) begin
    status_ack <= status_request_sync;
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      status_idle <= 1'b0;
      status_vertex_error <= 1'b0;
      status_index_error <= 1'b0;
      status_seq <= 1'b0;
      status_span <= '0;
      status_issues <= '0;
    end else if (status_capture) begin
      status_idle <= status_data[35];
      status_vertex_error <= status_data[34];
      status_index_error <= status_data[33];
      status_seq <= status_data[32];
      status_span <= status_data[31:16];
      status_issues <= status_data[15:0];
    end
  end

  // Count status words after a transfer. The second word was loaded after the core had
  // taken the copy, so only then is its sequence bit current.
  always_ff @(posedge clk) begin
    if (logic_reset)
      status_words <= '0;
    else if (config_request || config_ack_sync)
      status_words <= '0;
    else if (status_capture && !status_fresh)
      status_words <= status_words + 2'd1;
  end

  assign status_fresh = status_words[1];

  // configuration waiting
  assign config_waiting = write_waiting
                       || config_request
                       || config_ack_sync
                       || (hold_loaded && (config_need_sync || !status_fresh || status_seq != hold_seq));

endmodule
