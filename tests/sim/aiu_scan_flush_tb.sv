// Scan shift flush

`timescale 1ns/1ps

module aiu_scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int REG_CHAIN = 7;
  localparam int HEADER = 16;
  localparam int TAIL = 64;
  localparam logic [7:0] MARKER = 8'b0111_1110;

  logic         clk_core = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_reg_n = 1'b1;
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  wire          rast_ready;
  wire          out_valid;
  wire  [191:0] out_data;
  wire          out_last;
  wire          axi_arvalid;
  wire  [39:0]  axi_araddr;
  wire  [3:0]   axi_arid;
  wire  [7:0]   axi_arlen;
  wire  [2:0]   axi_arsize;
  wire  [1:0]   axi_arburst;
  wire          axi_rready;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;

  // hold the functional inputs idle
  aiu dut (
    .clk_core    (clk_core),
    .clk_reg     (clk_reg),
    .rst_core_n  (rst_core_n),
    .rst_reg_n   (rst_reg_n),
    .rast_valid  (1'b0),
    .rast_ready  (rast_ready),
    .rast_first  (1'b0),
    .rast_quad   (64'd0),
    .rast_tile_x (10'd0),
    .rast_tile_y (10'd0),
    .out_valid   (out_valid),
    .out_ready   (1'b0),
    .out_data    (out_data),
    .out_last    (out_last),
    .axi_arvalid (axi_arvalid),
    .axi_arready (1'b0),
    .axi_araddr  (axi_araddr),
    .axi_arid    (axi_arid),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_rvalid  (1'b0),
    .axi_rready  (axi_rready),
    .axi_rdata   (128'd0),
    .axi_rid     (4'd0),
    .axi_rresp   (2'd0),
    .axi_rlast   (1'b0),
    .reg_req     (1'b0),
    .reg_we      (1'b0),
    .reg_addr    (8'd0),
    .reg_wdata   (32'd0),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // clocks
  // Both start after scan_en and scan_mode are set, so that every clock gate is open from the
  // first edge. clk_reg starts 0.3 ns late, so that its edges never meet those of clk_core.
  initial begin
    #2;
    forever #0.625 clk_core = ~clk_core;
  end

  initial begin
    #2.3;
    forever #2.5 clk_reg = ~clk_reg;
  end

  int length [CHAINS];
  bit invert [CHAINS];
  int errors [CHAINS];
  int checked [CHAINS];
  int found_at [CHAINS];
  bit found_invert [CHAINS];
  logic [HEADER-1:0] history [CHAINS];
  int failures;

  // bit n of the stream shifted into a chain
  // A marker and the chain's number come first, then 0011 repeating from a phase that differs
  // between neighbouring chains, so that two chains exchanged at equal depth still fail.
  function automatic logic stream(input int chain, input int n);
    logic [HEADER-1:0] header;
    header = {MARKER, chain[3], chain[3], chain[2], chain[2], chain[1], chain[1], chain[0], chain[0]};
    if (n < HEADER)
      return header[HEADER - 1 - n];
    return ((n + chain) % 4) >= 2;
  endfunction

  // shift one chain and compare what leaves it
  // scan_in changes on the falling edge, and scan_out is read there before the change, so the
  // bit read at falling edge j entered at falling edge j - length.
  task automatic flush(input int chain);
    int cycles;
    logic observed;
    logic wanted;
    logic [HEADER-1:0] header;
    for (int bit_index = 0; bit_index < HEADER; bit_index++)
      header[HEADER - 1 - bit_index] = stream(chain, bit_index);
    cycles = length[chain] + HEADER + TAIL;
    for (int j = 0; j < cycles; j++) begin
      if (chain == REG_CHAIN)
        @(negedge clk_reg);
      else
        @(negedge clk_core);
      observed = scan_out[chain];
      history[chain] = {history[chain][HEADER-2:0], observed};
      // keep the last match, because the random start can hold the header by chance
      if (j >= HEADER - 1) begin
        if (history[chain] === header) begin
          found_at[chain] = j - HEADER + 1;
          found_invert[chain] = 1'b0;
        end else if (history[chain] === ~header) begin
          found_at[chain] = j - HEADER + 1;
          found_invert[chain] = 1'b1;
        end
      end
      if (j >= length[chain]) begin
        wanted = stream(chain, j - length[chain]) ^ invert[chain];
        checked[chain]++;
        if (observed !== wanted) begin
          errors[chain]++;
          if (errors[chain] <= 5)
            $display("scan_flush: chain %0d bit %0d leaves as %b, expected %b", chain,
                     j - length[chain], observed, wanted);
        end
      end
      scan_in[chain] = stream(chain, j);
    end
  endtask

  initial begin
    int limit;
    int found_length;
    int found_polarity;
    failures = 0;
    limit = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      errors[chain] = 0;
      checked[chain] = 0;
      found_at[chain] = -1;
      history[chain] = '0;
      found_length = -1;
      found_polarity = -1;
      void'($value$plusargs($sformatf("length%0d=%%d", chain), found_length));
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), found_polarity));
      length[chain] = found_length;
      invert[chain] = found_polarity == 1;
      if (found_length <= 0 || found_polarity < 0 || found_polarity > 1) begin
        $display("scan_flush: no expected length and polarity for chain %0d", chain);
        $display("SCAN FLUSH FAIL");
        $finish;
      end
      if (chain != REG_CHAIN && length[chain] > limit)
        limit = length[chain];
    end
    $display("scan_flush: shifting %0d clk_core and %0d clk_reg cycles", limit + HEADER + TAIL,
             length[REG_CHAIN] + HEADER + TAIL);

    // shift all chains at once
    fork
      flush(0);
      flush(1);
      flush(2);
      flush(3);
      flush(4);
      flush(5);
      flush(6);
      flush(7);
    join

    // report each chain
    $display("chain  clock     length  polarity   checked  errors  marker at");
    for (int chain = 0; chain < CHAINS; chain++) begin
      string marker;
      string clock;
      string polarity;
      string result;
      if (found_at[chain] < 0)
        marker = "none      ";
      else if (found_invert[chain])
        marker = $sformatf("%6d inv", found_at[chain]);
      else
        marker = $sformatf("%6d    ", found_at[chain]);
      clock = chain == REG_CHAIN ? "clk_reg " : "clk_core";
      polarity = invert[chain] ? "inverting" : "true     ";
      if (errors[chain] == 0 && checked[chain] == HEADER + TAIL) begin
        result = "PASS";
      end else begin
        result = "FAIL";
        failures++;
      end
      $display("%5d  %s  %6d  %s  %7d  %6d  %s  %s", chain, clock, length[chain], polarity, checked[chain],
               errors[chain], marker, result);
    end

    // explain each failure
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0 || checked[chain] != HEADER + TAIL) begin
        if (found_at[chain] < 0)
          $display("scan_flush: FAIL chain %0d: %0d of %0d bits wrong, the marker never left the chain", chain,
                   errors[chain], checked[chain]);
        else
          $display("scan_flush: FAIL chain %0d: %0d of %0d bits wrong, the marker left after %0d shifts%s, expected %0d%s",
                   chain, errors[chain], checked[chain], found_at[chain], found_invert[chain] ? " inverted" : "",
                   length[chain], invert[chain] ? " inverted" : "");
      end
    end

    $display("scan_flush: %0d passed, %0d failed", CHAINS - failures, failures);
    if (failures == 0)
      $display("SCAN FLUSH PASS");
    else
      $display("SCAN FLUSH FAIL");
    $finish;
  end

endmodule
