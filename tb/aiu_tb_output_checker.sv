// Output consumer and pixel checker

`timescale 1ns/1ps

module aiu_tb_output_checker
  import aiu_tb_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         valid,
  output logic         ready,
  input  logic [191:0] data,
  input  logic         last
);

  // expected pixels, two sets for runs that accept either of two configurations
  logic [447:0] expected0 [0:MAX_PIXELS-1];
  logic [447:0] expected1 [0:MAX_PIXELS-1];
  int           expected_size [2];
  int           expected_attr_count [2];
  string        expected_name [2];
  int           key_index0 [logic [31:0]];
  int           key_index1 [logic [31:0]];

  // phase state
  bit           either;
  bit           set_matches [2];
  bit           neither_reported;
  int           arrivals [logic [31:0]];
  int           tile_state [logic [31:0]];
  bit           excused [int];
  bit           excused_tiles [logic [31:0]];
  int           received;
  int           required_total;
  int           required_received;
  int           mismatches;
  int           excused_pixels;
  int           discarded_partial;
  longint       leave_cycle [0:MAX_PIXELS-1];
  logic [31:0]  leave_key [0:MAX_PIXELS-1];
  longint       last_beat_cycle;
  longint       beats_received;

  // consumer settings
  int           stall_percent;
  int           stall_length;
  bit           hold_ready;
  int           stall_left;
  logic [31:0]  random_state;

  // beats of the pixel being received
  logic [191:0] beat_buffer [0:3];
  int           beat_count;
  bit           stalled;
  logic [191:0] stalled_data;
  logic         stalled_last;
  int           high_cycles;
  int           low_cycles;
  int           reset_stall_checks;
  longint       cycle;
  int           errors;

  initial begin
    ready = 1'b1;
    expected_size[0] = 0;
    expected_size[1] = 0;
    expected_attr_count[0] = 1;
    expected_attr_count[1] = 1;
    expected_name[0] = "";
    expected_name[1] = "";
    either = 1'b0;
    set_matches[0] = 1'b1;
    set_matches[1] = 1'b1;
    neither_reported = 1'b0;
    received = 0;
    required_total = 0;
    required_received = 0;
    mismatches = 0;
    excused_pixels = 0;
    discarded_partial = 0;
    last_beat_cycle = 0;
    beats_received = 0;
    stall_percent = 0;
    stall_length = 1;
    hold_ready = 1'b0;
    stall_left = 0;
    random_state = random_seed(0, 3);
    beat_count = 0;
    stalled = 1'b0;
    stalled_data = '0;
    stalled_last = 1'b0;
    high_cycles = 0;
    low_cycles = 0;
    reset_stall_checks = 0;
    cycle = 0;
    errors = 0;
  end

  task automatic report(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns output: %s", $realtime, message);
  endtask

  function automatic int random_below(int limit);
    random_state = random_step(random_state);
    return (limit <= 1) ? 0 : int'(random_state % limit);
  endfunction

  task automatic set_seed(input int seed);
    random_state = random_seed(seed, 3);
  endtask

  task automatic set_stalls(input int percent, input int length);
    stall_percent = percent;
    stall_length = length;
  endtask

  // Expected sets

  function automatic logic [31:0] key_of(logic [447:0] pixel);
    return {pixel[447:432], pixel[431:416]};
  endfunction

  function automatic logic [31:0] tile_key_of(logic [31:0] key);
    return {5'd0, key[31:21], 5'd0, key[15:5]};
  endfunction

  // Scalars at or above attr_count read zero, so a smaller N masks them
  task automatic load_expected(input int set, input case_info_t info, input int attr_count);
    logic [447:0] pixel;
    logic [31:0]  key;
    if (info.pixel_count > MAX_PIXELS) begin
      report($sformatf("case %s has %0d pixels, more than %0d", info.name, info.pixel_count,
                       MAX_PIXELS));
      return;
    end
    if (set == 0) begin
      expected0[info.pixel_count - 1] = '1;
      $readmemh(case_file(info.name, "expected"), expected0, 0, info.pixel_count - 1);
      pixel = expected0[info.pixel_count - 1];
      key_index0.delete();
    end else begin
      expected1[info.pixel_count - 1] = '1;
      $readmemh(case_file(info.name, "expected"), expected1, 0, info.pixel_count - 1);
      pixel = expected1[info.pixel_count - 1];
      key_index1.delete();
    end
    if (pixel === '1) begin
      report($sformatf("cannot read %s", case_file(info.name, "expected")));
      return;
    end
    for (int index = 0; index < info.pixel_count; index++) begin
      pixel = (set == 0) ? expected0[index] : expected1[index];
      for (int scalar = attr_count; scalar < 12; scalar++)
        pixel[32 * scalar +: 32] = '0;
      key = key_of(pixel);
      if (set == 0) begin
        expected0[index] = pixel;
        if (key_index0.exists(key))
          report($sformatf("case %s lists pixel X=%0d Y=%0d twice", info.name, key[15:0],
                           key[31:16]));
        key_index0[key] = index;
      end else begin
        expected1[index] = pixel;
        key_index1[key] = index;
      end
    end
    expected_size[set] = info.pixel_count;
    expected_attr_count[set] = attr_count;
    expected_name[set] = $sformatf("%s N=%0d", info.name, attr_count);
  endtask

  // Pixels that the bench predicts itself, in set 0
  task automatic open_expected(input string name, input int attr_count);
    key_index0.delete();
    expected_size[0] = 0;
    expected_attr_count[0] = attr_count;
    expected_name[0] = $sformatf("%s N=%0d", name, attr_count);
  endtask

  task automatic add_expected(input logic [447:0] pixel);
    logic [31:0] key;
    key = key_of(pixel);
    if (key_index0.exists(key))
      report($sformatf("%s lists pixel X=%0d Y=%0d twice", expected_name[0], key[15:0],
                       key[31:16]));
    expected0[expected_size[0]] = pixel;
    key_index0[key] = expected_size[0];
    expected_size[0]++;
  endtask

  function automatic logic [447:0] expected_pixel(int set, int index);
    return (set == 0) ? expected0[index] : expected1[index];
  endfunction

  // Phases

  task automatic begin_phase(input bit either_set);
    either = either_set;
    set_matches[0] = 1'b1;
    set_matches[1] = 1'b1;
    neither_reported = 1'b0;
    arrivals.delete();
    tile_state.delete();
    excused.delete();
    excused_tiles.delete();
    received = 0;
    mismatches = 0;
    excused_pixels = 0;
    refresh_required();
  endtask

  task automatic set_tile_state(input logic [9:0] tile_x, input logic [9:0] tile_y,
                                input int state);
    tile_state[{6'd0, tile_y, 6'd0, tile_x}] = state;
  endtask

  function automatic int state_of_tile(logic [9:0] tile_x, logic [9:0] tile_y);
    logic [31:0] tile;
    tile = {6'd0, tile_y, 6'd0, tile_x};
    return tile_state.exists(tile) ? tile_state[tile] : TILE_REQUIRED;
  endfunction

  function automatic int state_of(logic [31:0] key);
    logic [31:0] tile;
    tile = tile_key_of(key);
    return tile_state.exists(tile) ? tile_state[tile] : TILE_REQUIRED;
  endfunction

  task automatic excuse_triangle(input int triangle);
    excused[triangle] = 1'b1;
  endtask

  task automatic excuse_tile(input logic [9:0] tile_x, input logic [9:0] tile_y);
    excused_tiles[{6'd0, tile_y, 6'd0, tile_x}] = 1'b1;
  endtask

  // Values of an excused pixel go unchecked; its position and triangle are still compared
  function automatic bit is_excused(logic [447:0] pixel);
    return excused.exists(int'(pixel[415:400])) ||
           excused_tiles.exists(tile_key_of(key_of(pixel)));
  endfunction

  task automatic refresh_required();
    logic [31:0] key;
    required_total = 0;
    required_received = 0;
    for (int index = 0; index < expected_size[0]; index++) begin
      key = key_of(expected0[index]);
      if (state_of(key) == TILE_REQUIRED) begin
        required_total++;
        if (arrivals.exists(key))
          required_received++;
      end
    end
  endtask

  // Check every pixel of a finished phase
  task automatic end_phase(input string label);
    logic [31:0] key;
    int          missing;
    int          forbidden;
    int          state;
    int          count;
    missing = 0;
    forbidden = 0;
    for (int index = 0; index < expected_size[0]; index++) begin
      key = key_of(expected0[index]);
      state = state_of(key);
      count = arrivals.exists(key) ? arrivals[key] : 0;
      if (state == TILE_REQUIRED && count == 0) begin
        missing++;
        if (missing <= 5)
          report($sformatf("%s: pixel X=%0d Y=%0d triangle %0d never arrived", label, key[15:0],
                           key[31:16], expected0[index][415:400]));
      end
      if (state == TILE_FORBIDDEN && count > 0) begin
        forbidden++;
        if (forbidden <= 5)
          report($sformatf("%s: pixel X=%0d Y=%0d of a dropped tile arrived", label, key[15:0],
                           key[31:16]));
      end
    end
    if (missing > 5)
      report($sformatf("%s: %0d pixels never arrived", label, missing));
    $display("%s: %0d pixels received, %0d of %0d required, %0d missing, %0d mismatched, %0d excused",
             label, received, required_received, required_total, missing, mismatches,
             excused_pixels);
    if (either)
      $display("%s: matches %s: %0d, matches %s: %0d", label, expected_name[0], set_matches[0],
               expected_name[1], set_matches[1]);
  endtask

  // Pixel comparison

  function automatic bit pixel_matches(int set, int index);
    logic [447:0] pixel;
    logic [191:0] want;
    bit           values_excused;
    pixel = expected_pixel(set, index);
    values_excused = is_excused(pixel);
    if (beat_count != beats_of(expected_attr_count[set]))
      return 1'b0;
    for (int beat = 0; beat < beat_count; beat++) begin
      want = {pixel[447:384], pixel[128 * beat +: 128]};
      if (values_excused) begin
        if (beat_buffer[beat][191:144] != want[191:144])
          return 1'b0;
      end else if (beat_buffer[beat] != want)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic show_mismatch(input int set, input int index);
    logic [447:0] pixel;
    logic [31:0]  got;
    string        marker;
    pixel = expected_pixel(set, index);
    $display("  pixel X=%0d Y=%0d against %s, %0d beats received, %0d expected", pixel[431:416],
             pixel[447:432], expected_name[set], beat_count, beats_of(expected_attr_count[set]));
    $display("    field       expected  received");
    $display("    Y               %4h      %4h", pixel[447:432], beat_buffer[0][191:176]);
    $display("    X               %4h      %4h", pixel[431:416], beat_buffer[0][175:160]);
    $display("    triangle        %4h      %4h", pixel[415:400], beat_buffer[0][159:144]);
    $display("    LOD             %4h      %4h", pixel[399:384], beat_buffer[0][143:128]);
    for (int scalar = 0; scalar < 12; scalar++) begin
      got = (scalar / 4 < beat_count) ? beat_buffer[scalar / 4][32 * (scalar % 4) +: 32] : '0;
      marker = (got != pixel[32 * scalar +: 32]) ? "  <" : "";
      if (scalar < 4 * beat_count || pixel[32 * scalar +: 32] != 0)
        $display("    scalar %2d   %8h  %8h%s", scalar, pixel[32 * scalar +: 32], got, marker);
    end
  endtask

  task automatic finish_pixel();
    logic [31:0] key;
    int          index0;
    int          index1;
    bit          match0;
    bit          match1;
    int          state;
    key = {beat_buffer[0][191:176], beat_buffer[0][175:160]};
    leave_cycle[received % MAX_PIXELS] = cycle;
    leave_key[received % MAX_PIXELS] = key;
    received++;

    if (!key_index0.exists(key)) begin
      mismatches++;
      report($sformatf("unexpected pixel X=%0d Y=%0d triangle %0d", key[15:0], key[31:16],
                       beat_buffer[0][159:144]));
      return;
    end
    index0 = key_index0[key];
    state = state_of(key);
    if (state == TILE_FORBIDDEN)
      report($sformatf("pixel X=%0d Y=%0d of a dropped tile", key[15:0], key[31:16]));
    if (arrivals.exists(key)) begin
      arrivals[key]++;
      report($sformatf("pixel X=%0d Y=%0d arrived %0d times", key[15:0], key[31:16],
                       arrivals[key]));
    end else begin
      arrivals[key] = 1;
      if (state == TILE_REQUIRED)
        required_received++;
    end
    if (is_excused(expected0[index0]))
      excused_pixels++;

    match0 = pixel_matches(0, index0);
    match1 = 1'b0;
    if (either && key_index1.exists(key)) begin
      index1 = key_index1[key];
      match1 = pixel_matches(1, index1);
    end
    if (!either) begin
      if (!match0) begin
        mismatches++;
        report($sformatf("pixel X=%0d Y=%0d does not match", key[15:0], key[31:16]));
        if (mismatches <= 4)
          show_mismatch(0, index0);
      end
    end else begin
      set_matches[0] &= match0;
      set_matches[1] &= match1;
      if (!match0 && !match1) begin
        mismatches++;
        report($sformatf("pixel X=%0d Y=%0d matches neither configuration", key[15:0],
                         key[31:16]));
        if (mismatches <= 2) begin
          show_mismatch(0, index0);
          show_mismatch(1, index1);
        end
      end else if (!set_matches[0] && !set_matches[1] && !neither_reported) begin
        neither_reported = 1'b1;
        report("pixels mix the two configurations");
      end
    end
  endtask

  task automatic take_beat();
    beats_received++;
    last_beat_cycle = cycle;
    if (beat_count == 3) begin
      report($sformatf("pixel X=%0d Y=%0d has more than three beats", beat_buffer[0][175:160],
                       beat_buffer[0][191:176]));
      beat_count = 0;
    end
    beat_buffer[beat_count] = data;
    beat_count++;
    if (beat_count > 1 && data[191:128] != beat_buffer[0][191:128])
      report($sformatf("header changed within a pixel: %h then %h", beat_buffer[0][191:128],
                       data[191:128]));
    if (last) begin
      finish_pixel();
      beat_count = 0;
    end
  endtask

  // Sample on the rising edge
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!reset_n) begin
      if (beat_count > 0)
        discarded_partial++;
      beat_count = 0;
      high_cycles = 0;
      low_cycles++;

      // The port register enters reset two or three cycles after the pin falls, so a stalled
      // beat stays unchanged through the second edge of the reset.
      if (low_cycles <= 3 && stalled) begin
        reset_stall_checks++;
        if (!valid)
          report($sformatf("out_valid fell at edge %0d of a core reset while out_ready was low",
                           low_cycles - 1));
        else if (data != stalled_data || last != stalled_last)
          report($sformatf("out_data changed at edge %0d of a core reset while out_ready was low",
                           low_cycles - 1));
      end
      stalled = low_cycles <= 2 && valid && !ready;
      stalled_data = data;
      stalled_last = last;
    end else begin
      low_cycles = 0;
      high_cycles++;
      if (stalled && high_cycles > 1) begin
        if (!valid)
          report("out_valid fell while out_ready was low");
        else if (data != stalled_data || last != stalled_last)
          report("out_data or out_last changed while out_ready was low");
      end
      stalled = valid && !ready;
      stalled_data = data;
      stalled_last = last;
      if (valid && ready)
        take_beat();
    end
  end

  // Drive on the falling edge
  always @(negedge clk) begin
    if (hold_ready)
      ready = 1'b0;
    else if (!reset_n) begin
      ready = 1'b1;
      stall_left = 0;
    end else if (stall_left > 0) begin
      ready = 1'b0;
      stall_left--;
    end else if (stall_percent > 0 && random_below(100) < stall_percent) begin
      ready = 1'b0;
      stall_left = random_below(stall_length);
    end else
      ready = 1'b1;
  end

endmodule
