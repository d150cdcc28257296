// Testbench definitions

`timescale 1ns/1ps

package aiu_tb_pkg;

  // register addresses
  localparam logic [7:0] REGISTER_ID             = 8'h00;
  localparam logic [7:0] REGISTER_ATTR_COUNT     = 8'h04;
  localparam logic [7:0] REGISTER_INDEX_BASE_LO  = 8'h08;
  localparam logic [7:0] REGISTER_INDEX_BASE_HI  = 8'h0C;
  localparam logic [7:0] REGISTER_VERTEX_BASE_LO = 8'h10;
  localparam logic [7:0] REGISTER_VERTEX_BASE_HI = 8'h14;
  localparam logic [7:0] REGISTER_CONTROL        = 8'h18;
  localparam logic [7:0] REGISTER_STATUS         = 8'h1C;
  localparam logic [7:0] REGISTER_PERF_ISSUES    = 8'h20;
  localparam logic [7:0] REGISTER_PERF_SPAN      = 8'h24;

  localparam logic [31:0] BLOCK_ID = 32'h41495501;

  // status bits
  localparam int STATUS_IDLE           = 0;
  localparam int STATUS_VERTEX_ERROR   = 1;
  localparam int STATUS_INDEX_ERROR    = 2;
  localparam int STATUS_CONFIG_WAITING = 3;

  // tile states of a checking phase
  localparam int TILE_REQUIRED  = 0;
  localparam int TILE_OPTIONAL  = 1;
  localparam int TILE_FORBIDDEN = 2;

  // AXI4 responses
  localparam logic [1:0] RESPONSE_OKAY   = 2'd0;
  localparam logic [1:0] RESPONSE_EXOKAY = 2'd1;
  localparam logic [1:0] RESPONSE_SLVERR = 2'd2;
  localparam logic [1:0] RESPONSE_DECERR = 2'd3;

  // capacities
  localparam int MAX_TILES     = 32;
  localparam int MAX_PIXELS    = MAX_TILES * 1024;
  localparam int MAX_TRIANGLES = 65536;
  localparam int MAX_VERTICES  = 65536;

  typedef struct {
    string       name;
    int          attr_count;
    logic [39:0] index_base;
    logic [39:0] vertex_base;
    int          tile_count;
    int          pixel_count;
    int          triangle_count;
    int          vertex_count;
  } case_info_t;

  // design top, whose LANES default the lanes run reads
  localparam string DESIGN_TOP_FILE = "rtl/aiu.sv";

  function automatic string case_file(string name, string kind);
    return {"tests/cases/", name, "/", kind, ".hex"};
  endfunction

  function automatic int beats_of(int attr_count);
    return (attr_count + 3) / 4;
  endfunction

  function automatic int vertex_beats_of(int attr_count);
    return (attr_count + 6) / 4;
  endfunction

  // xorshift32, own state per user so that runs repeat exactly
  function automatic logic [31:0] random_step(logic [31:0] state);
    logic [31:0] next;
    next = (state == 0) ? 32'h1234_5679 : state;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic logic [31:0] random_seed(int seed, int stream);
    logic [31:0] state;
    state = 32'h9E37_79B9 * (seed + 1) + 32'h85EB_CA6B * (stream + 1);
    repeat (4)
      state = random_step(state);
    return state;
  endfunction

endpackage
