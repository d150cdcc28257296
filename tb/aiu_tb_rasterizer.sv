// Rasterizer driver

`timescale 1ns/1ps

module aiu_tb_rasterizer
  import aiu_tb_pkg::*;
(
  input  logic        clk,
  output logic        valid,
  input  logic        ready,
  output logic        first,
  output logic [63:0] quad,
  output logic [9:0]  tile_x,
  output logic [9:0]  tile_y
);

  logic [63:0] tile_lines [0:MAX_TILES*257-1];
  int          tile_count;
  string       case_name;

  // settings
  int          gap_percent;
  string       valid_pattern;
  bit          gaps_while_waiting;
  logic [31:0] random_state;

  // progress of the current pass
  int          tile_accepted [MAX_TILES];
  longint      tile_start_cycle [MAX_TILES];
  int          current_tile;
  int          current_transfer;
  int          pass_accepted;
  longint      first_accept_cycle;
  realtime     first_accept_time;
  longint      last_accept_cycle;
  bit          stop_request;
  bit          sending;

  longint      cycle;
  int          errors;

  initial begin
    valid = 1'b0;
    first = 1'b0;
    quad = '0;
    tile_x = '0;
    tile_y = '0;
    tile_count = 0;
    case_name = "";
    gap_percent = 0;
    valid_pattern = "";
    gaps_while_waiting = 1'b0;
    random_state = random_seed(0, 1);
    current_tile = -1;
    current_transfer = 0;
    pass_accepted = 0;
    first_accept_cycle = -1;
    first_accept_time = 0;
    last_accept_cycle = -1;
    stop_request = 1'b0;
    sending = 1'b0;
    cycle = 0;
    errors = 0;
    foreach (tile_accepted[t]) begin
      tile_accepted[t] = 0;
      tile_start_cycle[t] = -1;
    end
  end

  always @(posedge clk)
    cycle = cycle + 1;

  function automatic int random_below(int limit);
    random_state = random_step(random_state);
    return (limit <= 1) ? 0 : int'(random_state % limit);
  endfunction

  task automatic set_seed(input int seed);
    random_state = random_seed(seed, 1);
  endtask

  task automatic load(input case_info_t info);
    if (info.tile_count > MAX_TILES) begin
      errors++;
      $display("ERROR rasterizer: case %s has %0d tiles, more than %0d", info.name, info.tile_count,
               MAX_TILES);
      tile_count = 0;
      return;
    end
    tile_lines[info.tile_count * 257 - 257] = '1;
    $readmemh(case_file(info.name, "tiles"), tile_lines, 0, info.tile_count * 257 - 1);
    if (tile_lines[info.tile_count * 257 - 257] === '1) begin
      errors++;
      $display("ERROR rasterizer: cannot read %s", case_file(info.name, "tiles"));
    end
    tile_count = info.tile_count;
    case_name = info.name;
  endtask

  // Tiles that the bench builds itself, all quads uncovered until set
  task automatic open_tiles(input string name, input int count);
    for (int line = 0; line < count * 257; line++)
      tile_lines[line] = (line % 257 == 0) ? '0 : '1;
    tile_count = count;
    case_name = name;
  endtask

  task automatic put_origin(input int tile, input logic [9:0] x, input logic [9:0] y);
    tile_lines[tile * 257] = {38'd0, y, 6'd0, x};
  endtask

  task automatic put_quad(input int tile, input int index, input logic [63:0] quad);
    tile_lines[tile * 257 + 1 + index] = quad;
  endtask

  function automatic logic [9:0] origin_x(int tile);
    return tile_lines[tile * 257][9:0];
  endfunction

  function automatic logic [9:0] origin_y(int tile);
    return tile_lines[tile * 257][25:16];
  endfunction

  function automatic logic [63:0] quad_of(int tile, int index);
    return tile_lines[tile * 257 + 1 + index];
  endfunction

  function automatic int covered_quads(int tile);
    int count;
    count = 0;
    for (int index = 0; index < 256; index++)
      if (quad_of(tile, index) != 64'hFFFF_FFFF_FFFF_FFFF)
        count++;
    return count;
  endfunction

  task automatic begin_pass();
    foreach (tile_accepted[t]) begin
      tile_accepted[t] = 0;
      tile_start_cycle[t] = -1;
    end
    pass_accepted = 0;
    first_accept_cycle = -1;
    last_accept_cycle = -1;
    stop_request = 1'b0;
  endtask

  // Drive idle cycles with garbage on the data lines, which must be ignored
  task automatic idle_cycle();
    valid = 1'b0;
    first = random_below(2) == 1;
    quad = {random_step(random_state), random_step(~random_state)};
    tile_x = 10'(random_below(1024));
    tile_y = 10'(random_below(1024));
    @(negedge clk);
  endtask

  // Gap at the next edge: from the pattern of 1 (offer) and 0 (gap) if one is set, else at random
  function automatic bit gap_next();
    if (valid_pattern.len() > 0)
      return valid_pattern.getc(int'((cycle + 1) % valid_pattern.len())) == "0";
    return gap_percent > 0 && random_below(100) < gap_percent;
  endfunction

  task automatic offer(input int tile, input int index);
    valid = 1'b1;
    first = (index == 0);
    quad = quad_of(tile, index);
    if (index == 0) begin
      tile_x = origin_x(tile);
      tile_y = origin_y(tile);
    end else begin
      tile_x = 10'(random_below(1024));
      tile_y = 10'(random_below(1024));
    end
  endtask

  // Offer one transfer and wait until it is taken; returns 0 if stopped. An offer is held while
  // it waits unless gaps_while_waiting is set, which lets valid fall and offers it again later.
  task automatic transfer(input int tile, input int index, output bit taken);
    bit offered;
    taken = 1'b0;
    while (!taken) begin
      while (gap_next()) begin
        idle_cycle();
        if (stop_request)
          return;
      end
      offer(tile, index);
      offered = 1'b1;
      while (offered && !taken) begin
        @(posedge clk);
        if (ready)
          taken = 1'b1;
        else begin
          @(negedge clk);
          if (stop_request) begin
            valid = 1'b0;
            return;
          end
          if (gaps_while_waiting && gap_next()) begin
            offered = 1'b0;
            idle_cycle();
            if (stop_request)
              return;
          end
        end
      end
    end
    tile_accepted[tile]++;
    if (index == 0)
      tile_start_cycle[tile] = cycle;
    current_transfer = index + 1;
    pass_accepted++;
    if (first_accept_cycle < 0) begin
      first_accept_cycle = cycle;
      first_accept_time = $realtime;
    end
    last_accept_cycle = cycle;
    @(negedge clk);
  endtask

  // Send transfers 0 to count-1 of a tile; a short count leaves a partial tile
  task automatic send_tile(input int tile, input int count, output bit stopped);
    bit taken;
    stopped = 1'b0;
    current_tile = tile;
    current_transfer = 0;
    for (int index = 0; index < count; index++) begin
      transfer(tile, index, taken);
      if (!taken) begin
        stopped = 1'b1;
        break;
      end
    end
  endtask

  task automatic send_tiles(input int first_tile, input int count);
    bit stopped;
    if (first_tile + count > tile_count) begin
      errors++;
      $display("ERROR rasterizer: tiles %0d to %0d requested, case %s has %0d", first_tile,
               first_tile + count - 1, case_name, tile_count);
      return;
    end
    sending = 1'b1;
    @(negedge clk);
    for (int tile = first_tile; tile < first_tile + count; tile++) begin
      send_tile(tile, 256, stopped);
      if (stopped)
        break;
    end
    valid = 1'b0;
    current_tile = -1;
    sending = 1'b0;
  endtask

  task automatic send_partial(input int tile, input int count);
    bit stopped;
    sending = 1'b1;
    @(negedge clk);
    send_tile(tile, count, stopped);
    valid = 1'b0;
    current_tile = -1;
    sending = 1'b0;
  endtask

  task automatic stop();
    stop_request = 1'b1;
    while (sending)
      @(negedge clk);
    stop_request = 1'b0;
  endtask

endmodule
