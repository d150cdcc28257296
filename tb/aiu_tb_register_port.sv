// Register port requester

`timescale 1ns/1ps

module aiu_tb_register_port
  import aiu_tb_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  output logic        req,
  output logic        we,
  output logic [7:0]  addr,
  output logic [31:0] wdata,
  input  logic        ack,
  input  logic [31:0] rdata
);

  bit          busy;
  bit          ack_seen;
  int          accesses;
  int          high_cycles;
  logic        ack_before;
  logic        req_before;
  logic [31:0] random_state;
  int          errors;

  initial begin
    req = 1'b0;
    we = 1'b0;
    addr = '0;
    wdata = '0;
    busy = 1'b0;
    ack_seen = 1'b0;
    accesses = 0;
    high_cycles = 0;
    ack_before = 1'b0;
    req_before = 1'b0;
    random_state = random_seed(0, 4);
    errors = 0;
  end

  task automatic report(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns register port: %s", $realtime, message);
  endtask

  function automatic logic [31:0] garbage();
    random_state = random_step(random_state);
    return random_state;
  endfunction

  // Four-phase access; a register reset aborts it, as it resets the requester
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] value,
                        output logic [31:0] result, output bit aborted);
    int    waited;
    string kind;
    kind = write ? "write" : "read";
    result = '0;
    aborted = 1'b0;
    @(negedge clk);
    while (busy)
      @(negedge clk);
    busy = 1'b1;
    ack_seen = 1'b0;
    if (!reset_n) begin
      aborted = 1'b1;
      busy = 1'b0;
      return;
    end

    // request
    we = write;
    addr = address;
    wdata = write ? value : garbage();
    req = 1'b1;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (reset_n && !ack && waited < 16);
    if (!reset_n) begin
      req = 1'b0;
      aborted = 1'b1;
      busy = 1'b0;
      return;
    end
    if (!ack) begin
      report($sformatf("no reg_ack within 16 cycles of a %s of %h", kind, address));
      req = 1'b0;
      aborted = 1'b1;
      busy = 1'b0;
      return;
    end
    if (waited > 4)
      report($sformatf("reg_ack came %0d cycles after reg_req (%h)", waited, address));
    result = rdata;
    ack_seen = 1'b1;
    accesses++;

    // release
    req = 1'b0;
    we = garbage() % 2 == 1;
    addr = 8'(garbage());
    wdata = garbage();
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (reset_n && ack && waited < 16);
    if (reset_n && ack)
      report($sformatf("reg_ack still high 16 cycles after reg_req fell (%h)", address));
    else if (reset_n && waited > 4)
      report($sformatf("reg_ack fell %0d cycles after reg_req (%h)", waited, address));
    busy = 1'b0;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] result;
    bit          aborted;
    access(1'b1, address, value, result, aborted);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    bit aborted;
    access(1'b0, address, '0, value, aborted);
  endtask

  // Protocol rules of the block's side
  always @(posedge clk) begin
    if (!reset_n)
      high_cycles = 0;
    else begin
      high_cycles++;
      if (high_cycles > 8) begin
        if (!ack && rdata != 0)
          report($sformatf("reg_rdata %h while reg_ack is low", rdata));
        if (ack && !ack_before && !req_before)
          report("reg_ack rose without reg_req");
        if (!ack && ack_before && req_before)
          report("reg_ack fell while reg_req was high");
      end
    end
    ack_before = ack;
    req_before = req;
  end

endmodule
