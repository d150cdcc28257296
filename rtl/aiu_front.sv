// Front end

module aiu_front (
  input  logic          clk,
  input  logic          port_reset,
  input  logic          logic_reset,
  input  logic          scan_enable,
  // rasterizer
  input  logic          rast_valid,
  output logic          rast_ready,
  input  logic          rast_first,
  input  logic [63:0]   rast_quad,
  input  logic [9:0]    rast_tile_x,
  input  logic [9:0]    rast_tile_y,
  // AXI4 read
  output logic          axi_arvalid,
  input  logic          axi_arready,
  output logic [39:0]   axi_araddr,
  output logic [3:0]    axi_arid,
  output logic [7:0]    axi_arlen,
  output logic [2:0]    axi_arsize,
  output logic [1:0]    axi_arburst,
  input  logic          axi_rvalid,
  output logic          axi_rready,
  input  logic [127:0]  axi_rdata,
  input  logic [3:0]    axi_rid,
  input  logic [1:0]    axi_rresp,
  input  logic          axi_rlast,
  // configuration
  input  logic [3:0]    cfg_attr_count,
  input  logic [39:4]   cfg_index_base,
  input  logic [39:6]   cfg_vertex_base,
  input  logic          cfg_apply,
  input  logic          cfg_valid,
  input  logic          cfg_waiting,
  output logic          front_idle,
  output logic          vertex_error,
  output logic          index_error,
  output logic          issue,
  // SRAMs
  output logic          tile0_enable,
  output logic          tile0_write_enable,
  output logic [7:0]    tile0_address,
  output logic [63:0]   tile0_write_data,
  input  logic [63:0]   tile0_read_data,
  output logic          tile1_enable,
  output logic          tile1_write_enable,
  output logic [7:0]    tile1_address,
  output logic [63:0]   tile1_write_data,
  input  logic [63:0]   tile1_read_data,
  output logic          index_enable,
  output logic          index_write_enable,
  output logic [7:0]    index_address,
  output logic [63:0]   index_write_data,
  /* verilator lint_off UNUSEDSIGNAL */
  // bits 63:56 of an index word are written as zero and never read back
  input  logic [63:0]   index_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          vertex0_enable,
  output logic          vertex0_write_enable,
  output logic [5:0]    vertex0_address,
  output logic [255:0]  vertex0_write_data,
  input  logic [255:0]  vertex0_read_data,
  output logic          vertex1_enable,
  output logic          vertex1_write_enable,
  output logic [5:0]    vertex1_address,
  output logic [255:0]  vertex1_write_data,
  input  logic [255:0]  vertex1_read_data,
  // back end
  output logic          group_valid,
  input  logic          group_ready,
  output logic          group_slot,
  output logic [15:0]   group_x,
  output logic [15:0]   group_y,
  output logic [15:0]   group_triangle,
  output logic [3:0]    group_cover,
  output logic [1:0][2:0][23:0]        operand_x,
  output logic [1:0][2:0][23:0]        operand_y,
  output logic [1:0][2:0][31:0]        operand_w,
  output logic [1:0][2:0][11:0][31:0]  operand_attr,
  input  logic          operand_release
);

  // tile store to walker
  logic             walk_available;
  logic             walk_buffer;
  logic [1:0][9:0]  tile_x;
  logic [1:0][9:0]  tile_y;
  logic             walk_read;
  logic [7:0]       walk_address;
  logic             walk_release;
  logic [63:0]      walk_data;

  // walker to index cache
  logic             quad_valid;
  logic [9:0]       quad_tile_x;
  logic [9:0]       quad_tile_y;
  logic [7:0]       quad_address;
  logic [1:0]       quad_last_group;
  logic [3:0][15:0] quad_triangle;
  logic [3:0][3:0]  quad_cover;
  logic             quad_pop;

  // index cache to fetch unit
  logic             index_request;
  logic [14:0]      index_request_pair;
  logic             index_request_taken;
  logic             index_fill_valid;
  logic [47:0]      index_fill_even;
  logic [47:0]      index_fill_odd;
  logic             index_fill_error;

  // group queue head
  logic             head_valid;
  logic [9:0]       head_tile_x;
  logic [9:0]       head_tile_y;
  logic [7:0]       head_quad_address;
  logic [1:0]       head_number;
  logic             head_last;
  logic [15:0]      head_triangle;
  logic [3:0]       head_cover;
  logic [2:0][15:0] head_vertex;
  logic             head_pop;

  // gather to vertex tags
  logic [15:0]      lookup_index;
  logic [63:0]      match;
  logic [63:0]      pending;
  logic             victim_valid;
  logic [5:0]       victim_slot;
  logic             allocate;
  logic [15:0]      allocate_index;
  logic [63:0]      pin_increment;
  logic [63:0]      unpin;
  logic             request_full;

  // gather to reorder buffer
  logic             entry_free_valid;
  logic [3:0]       entry_free;
  logic             reserve;
  logic             write_valid;
  logic [3:0]       write_entry;
  logic [1:0]       write_group;
  logic [2:0][5:0]  write_slot;
  logic [9:0]       write_tile_x;
  logic [9:0]       write_tile_y;
  logic [7:0]       write_quad_address;
  logic [15:0]      write_triangle;
  logic [3:0]       write_cover;
  logic             finalize;
  logic [63:0]      finalize_mask;

  // fill completion
  logic             vertex_write0;
  logic             vertex_write1;
  logic [5:0]       vertex_write_slot;
  logic [255:0]     vertex_write_data;
  logic             fill_valid;
  logic [63:0]      fill_mask;
  logic [63:0]      fill_mask_next;
  logic             fill_error;

  // issue and read
  logic             issue_push;
  logic [3:0]       issue_entry;
  logic             issue_valid;
  logic [3:0]       issue_head;
  logic             issue_pop;
  logic [15:0]      read_select;
  logic [1:0]       read_group;
  logic [1:0]       read_vertex;
  logic [5:0]       read_slot;
  logic [9:0]       read_tile_x;
  logic [9:0]       read_tile_y;
  logic [7:0]       read_quad_address;
  logic [15:0]      read_triangle;
  logic [3:0]       read_cover;
  logic [1:0]       issue_last_group;
  logic             release_entry_valid;
  logic [3:0]       release_entry;
  logic             read_enable;
  logic             write_busy;
  logic [1:0][2:0]  load;

  // idle flags
  logic             tile_idle;
  logic             walker_idle;
  logic             index_idle;
  logic             gather_idle;
  logic             reorder_idle;
  logic             fetch_idle;
  logic             reader_idle;

  aiu_tile_store u_tile_store (
    .clk                (clk),
    .port_reset         (port_reset),
    .logic_reset        (logic_reset),
    .rast_valid         (rast_valid),
    .rast_ready         (rast_ready),
    .rast_first         (rast_first),
    .rast_quad          (rast_quad),
    .rast_tile_x        (rast_tile_x),
    .rast_tile_y        (rast_tile_y),
    .cfg_valid          (cfg_valid),
    .cfg_waiting        (cfg_waiting),
    .walk_available     (walk_available),
    .walk_buffer        (walk_buffer),
    .tile_x             (tile_x),
    .tile_y             (tile_y),
    .walk_read          (walk_read),
    .walk_address       (walk_address),
    .walk_release       (walk_release),
    .walk_data          (walk_data),
    .idle               (tile_idle),
    .tile0_enable       (tile0_enable),
    .tile0_write_enable (tile0_write_enable),
    .tile0_address      (tile0_address),
    .tile0_write_data   (tile0_write_data),
    .tile0_read_data    (tile0_read_data),
    .tile1_enable       (tile1_enable),
    .tile1_write_enable (tile1_write_enable),
    .tile1_address      (tile1_address),
    .tile1_write_data   (tile1_write_data),
    .tile1_read_data    (tile1_read_data)
  );

  aiu_quad_walker u_walker (
    .clk             (clk),
    .logic_reset     (logic_reset),
    .scan_enable     (scan_enable),
    .walk_available  (walk_available),
    .walk_buffer     (walk_buffer),
    .tile_x          (tile_x),
    .tile_y          (tile_y),
    .walk_read       (walk_read),
    .walk_address    (walk_address),
    .walk_release    (walk_release),
    .walk_data       (walk_data),
    .quad_valid      (quad_valid),
    .quad_tile_x     (quad_tile_x),
    .quad_tile_y     (quad_tile_y),
    .quad_address    (quad_address),
    .quad_last_group (quad_last_group),
    .quad_triangle   (quad_triangle),
    .quad_cover      (quad_cover),
    .quad_pop        (quad_pop),
    .idle            (walker_idle)
  );

  aiu_index_cache u_index_cache (
    .clk                 (clk),
    .logic_reset         (logic_reset),
    .scan_enable         (scan_enable),
    .cfg_apply           (cfg_apply),
    .quad_valid          (quad_valid),
    .quad_tile_x         (quad_tile_x),
    .quad_tile_y         (quad_tile_y),
    .quad_address        (quad_address),
    .quad_last_group     (quad_last_group),
    .quad_triangle       (quad_triangle),
    .quad_cover          (quad_cover),
    .quad_pop            (quad_pop),
    .index_enable        (index_enable),
    .index_write_enable  (index_write_enable),
    .index_address       (index_address),
    .index_write_data    (index_write_data),
    .index_read_data     (index_read_data[55:0]),
    .index_request       (index_request),
    .index_request_pair  (index_request_pair),
    .index_request_taken (index_request_taken),
    .fill_valid          (index_fill_valid),
    .fill_even           (index_fill_even),
    .fill_odd            (index_fill_odd),
    .fill_error          (index_fill_error),
    .group_valid         (head_valid),
    .group_tile_x        (head_tile_x),
    .group_tile_y        (head_tile_y),
    .group_quad_address  (head_quad_address),
    .group_number        (head_number),
    .group_last          (head_last),
    .group_triangle      (head_triangle),
    .group_cover         (head_cover),
    .group_vertex        (head_vertex),
    .group_pop           (head_pop),
    .idle                (index_idle)
  );

  aiu_vertex_tags u_vertex_tags (
    .clk            (clk),
    .logic_reset    (logic_reset),
    .scan_enable    (scan_enable),
    .cfg_apply      (cfg_apply),
    .lookup_index   (lookup_index),
    .match          (match),
    .pending        (pending),
    .victim_valid   (victim_valid),
    .victim_slot    (victim_slot),
    .allocate       (allocate),
    .allocate_index (allocate_index),
    .pin_increment  (pin_increment),
    .unpin          (unpin),
    .fill_mask      (fill_mask),
    .fill_error     (fill_error)
  );

  aiu_gather u_gather (
    .clk                (clk),
    .logic_reset        (logic_reset),
    .group_valid        (head_valid),
    .group_tile_x       (head_tile_x),
    .group_tile_y       (head_tile_y),
    .group_quad_address (head_quad_address),
    .group_number       (head_number),
    .group_last         (head_last),
    .group_triangle     (head_triangle),
    .group_cover        (head_cover),
    .group_vertex       (head_vertex),
    .group_pop          (head_pop),
    .lookup_index       (lookup_index),
    .match              (match),
    .pending            (pending),
    .victim_valid       (victim_valid),
    .victim_slot        (victim_slot),
    .allocate           (allocate),
    .allocate_index     (allocate_index),
    .pin_increment      (pin_increment),
    .request_full       (request_full),
    .entry_free_valid   (entry_free_valid),
    .entry_free         (entry_free),
    .reserve            (reserve),
    .write_valid        (write_valid),
    .write_entry        (write_entry),
    .write_group        (write_group),
    .write_slot         (write_slot),
    .write_tile_x       (write_tile_x),
    .write_tile_y       (write_tile_y),
    .write_quad_address (write_quad_address),
    .write_triangle     (write_triangle),
    .write_cover        (write_cover),
    .finalize           (finalize),
    .finalize_mask      (finalize_mask),
    .fill_mask          (fill_mask),
    .idle               (gather_idle)
  );

  aiu_fetch u_fetch (
    .clk                 (clk),
    .port_reset          (port_reset),
    .logic_reset         (logic_reset),
    .scan_enable         (scan_enable),
    .cfg_attr_count      (cfg_attr_count),
    .cfg_index_base      (cfg_index_base),
    .cfg_vertex_base     (cfg_vertex_base),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_araddr          (axi_araddr),
    .axi_arid            (axi_arid),
    .axi_arlen           (axi_arlen),
    .axi_arsize          (axi_arsize),
    .axi_arburst         (axi_arburst),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_rdata           (axi_rdata),
    .axi_rid             (axi_rid),
    .axi_rresp           (axi_rresp),
    .axi_rlast           (axi_rlast),
    .index_request       (index_request),
    .index_request_pair  (index_request_pair),
    .index_request_taken (index_request_taken),
    .index_fill_valid    (index_fill_valid),
    .index_fill_even     (index_fill_even),
    .index_fill_odd      (index_fill_odd),
    .index_fill_error    (index_fill_error),
    .request_push        (allocate),
    .request_slot        (victim_slot),
    .request_index       (allocate_index),
    .request_full        (request_full),
    .vertex_write0       (vertex_write0),
    .vertex_write1       (vertex_write1),
    .vertex_write_slot   (vertex_write_slot),
    .vertex_write_data   (vertex_write_data),
    .fill_valid          (fill_valid),
    .fill_mask           (fill_mask),
    .fill_mask_next      (fill_mask_next),
    .fill_error          (fill_error),
    .idle                (fetch_idle)
  );

  aiu_reorder_buffer u_reorder (
    .clk                 (clk),
    .logic_reset         (logic_reset),
    .scan_enable         (scan_enable),
    .entry_free_valid    (entry_free_valid),
    .entry_free          (entry_free),
    .reserve             (reserve),
    .write_valid         (write_valid),
    .write_entry         (write_entry),
    .write_group         (write_group),
    .write_slot          (write_slot),
    .write_tile_x        (write_tile_x),
    .write_tile_y        (write_tile_y),
    .write_quad_address  (write_quad_address),
    .write_triangle      (write_triangle),
    .write_cover         (write_cover),
    .finalize            (finalize),
    .finalize_mask       (finalize_mask),
    .fill_mask           (fill_mask),
    .fill_mask_next      (fill_mask_next),
    .issue_push          (issue_push),
    .issue_entry         (issue_entry),
    .issue               (issue),
    .read_select         (read_select),
    .read_group          (read_group),
    .read_vertex         (read_vertex),
    .read_slot           (read_slot),
    .read_tile_x         (read_tile_x),
    .read_tile_y         (read_tile_y),
    .read_quad_address   (read_quad_address),
    .read_triangle       (read_triangle),
    .read_cover          (read_cover),
    .issue_head          (issue_head),
    .issue_last_group    (issue_last_group),
    .release_entry_valid (release_entry_valid),
    .release_entry       (release_entry),
    .idle                (reorder_idle)
  );

  aiu_issue_queue u_issue_queue (
    .clk         (clk),
    .logic_reset (logic_reset),
    .push        (issue_push),
    .push_entry  (issue_entry),
    .pop         (issue_pop),
    .head_valid  (issue_valid),
    .head_entry  (issue_head)
  );

  aiu_vertex_reader u_reader (
    .clk                 (clk),
    .logic_reset         (logic_reset),
    .scan_enable         (scan_enable),
    .issue_valid         (issue_valid),
    .issue_entry         (issue_head),
    .issue_pop           (issue_pop),
    .read_select         (read_select),
    .read_group          (read_group),
    .read_vertex         (read_vertex),
    .read_slot           (read_slot),
    .read_tile_x         (read_tile_x),
    .read_tile_y         (read_tile_y),
    .read_quad_address   (read_quad_address),
    .read_triangle       (read_triangle),
    .read_cover          (read_cover),
    .issue_last_group    (issue_last_group),
    .release_entry_valid (release_entry_valid),
    .release_entry       (release_entry),
    .write_busy          (write_busy),
    .read_enable         (read_enable),
    .load                (load),
    .group_valid         (group_valid),
    .group_ready         (group_ready),
    .group_slot          (group_slot),
    .group_x             (group_x),
    .group_y             (group_y),
    .group_triangle      (group_triangle),
    .group_cover         (group_cover),
    .operand_release     (operand_release),
    .unpin               (unpin),
    .idle                (reader_idle)
  );

  aiu_operand_store u_operands (
    .clk          (clk),
    .scan_enable  (scan_enable),
    .load         (load),
    .vertex0_data (vertex0_read_data),
    .vertex1_data (vertex1_read_data),
    .operand_x    (operand_x),
    .operand_y    (operand_y),
    .operand_w    (operand_w),
    .operand_attr (operand_attr)
  );

  // A completed fill word writes first, and the reader, which reads both SRAMs, waits.
  assign write_busy = vertex_write0 || vertex_write1;

  assign vertex0_enable = vertex_write0 || read_enable;
  assign vertex0_write_enable = vertex_write0;
  assign vertex0_address = vertex_write0 ? vertex_write_slot : read_slot;
  assign vertex0_write_data = vertex_write_data;

  assign vertex1_enable = vertex_write1 || read_enable;
  assign vertex1_write_enable = vertex_write1;
  assign vertex1_address = vertex_write1 ? vertex_write_slot : read_slot;
  assign vertex1_write_data = vertex_write_data;

  // report to the core control
  assign vertex_error = fill_valid && fill_error;
  assign index_error = index_fill_valid && index_fill_error;

  always_ff @(posedge clk) begin
    if (logic_reset)
      front_idle <= 1'b0;
    else
      front_idle <= tile_idle && walker_idle && index_idle && gather_idle && reorder_idle
                    && fetch_idle && reader_idle;
  end

endmodule
