// Indigirka-AIU top

module aiu #(
  parameter int LANES = 3
) (
  input  logic         clk_core,
  input  logic         clk_reg,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,
  input  logic         rast_valid,
  output logic         rast_ready,
  input  logic         rast_first,
  input  logic [63:0]  rast_quad,
  input  logic [9:0]   rast_tile_x,
  input  logic [9:0]   rast_tile_y,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [191:0] out_data,
  output logic         out_last,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [39:0]  axi_araddr,
  output logic [3:0]   axi_arid,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [127:0] axi_rdata,
  input  logic [3:0]   axi_rid,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // read by the chains stitched in the layout flow
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  logic core_port_reset;
  logic core_logic_reset;
  logic reg_port_reset;
  logic reg_logic_reset;

  logic        config_request;
  logic [74:0] config_data;
  logic        config_ack;
  logic        config_need;
  logic        status_request;
  logic [35:0] status_data;
  logic        status_ack;

  logic [3:0]  cfg_attr_count;
  logic [39:4] cfg_index_base;
  logic [39:6] cfg_vertex_base;
  logic        cfg_apply;
  logic        cfg_valid;
  logic        cfg_waiting;
  logic        front_idle;
  logic        back_idle;
  logic        vertex_error;
  logic        index_error;
  logic        issue;

  logic        group_valid;
  logic        group_ready;
  logic        group_slot;
  logic [15:0] group_x;
  logic [15:0] group_y;
  logic [15:0] group_triangle;
  logic [3:0]  group_cover;
  logic [1:0][2:0][23:0]       operand_x;
  logic [1:0][2:0][23:0]       operand_y;
  logic [1:0][2:0][31:0]       operand_w;
  logic [1:0][2:0][11:0][31:0] operand_attr;
  logic        operand_release;

  logic         tile0_enable;
  logic         tile0_write_enable;
  logic [7:0]   tile0_address;
  logic [63:0]  tile0_write_data;
  logic [63:0]  tile0_read_data;
  logic         tile1_enable;
  logic         tile1_write_enable;
  logic [7:0]   tile1_address;
  logic [63:0]  tile1_write_data;
  logic [63:0]  tile1_read_data;
  logic         index_enable;
  logic         index_write_enable;
  logic [7:0]   index_address;
  logic [63:0]  index_write_data;
  logic [63:0]  index_read_data;
  logic         vertex0_enable;
  logic         vertex0_write_enable;
  logic [5:0]   vertex0_address;
  logic [255:0] vertex0_write_data;
  logic [255:0] vertex0_read_data;
  logic         vertex1_enable;
  logic         vertex1_write_enable;
  logic [5:0]   vertex1_address;
  logic [255:0] vertex1_write_data;
  logic [255:0] vertex1_read_data;

  // Tie the scan outputs to 0, because the chains are inserted and stitched in the layout flow.
  assign scan_out = '0;

  // reset synchronizers
  aiu_reset_sync u_core_reset (
    .clk         (clk_core),
    .reset_n     (rst_core_n),
    .scan_mode   (scan_mode),
    .port_reset  (core_port_reset),
    .logic_reset (core_logic_reset)
  );

  aiu_reset_sync u_reg_reset (
    .clk         (clk_reg),
    .reset_n     (rst_reg_n),
    .scan_mode   (scan_mode),
    .port_reset  (reg_port_reset),
    .logic_reset (reg_logic_reset)
  );

  // register domain
  aiu_register_block u_registers (
    .clk            (clk_reg),
    .port_reset     (reg_port_reset),
    .logic_reset    (reg_logic_reset),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .config_request (config_request),
    .config_data    (config_data),
    .config_ack     (config_ack),
    .config_need    (config_need),
    .status_request (status_request),
    .status_data    (status_data),
    .status_ack     (status_ack)
  );

  // core control
  aiu_core_control u_control (
    .clk             (clk_core),
    .logic_reset     (core_logic_reset),
    .config_request  (config_request),
    .config_data     (config_data),
    .config_ack      (config_ack),
    .config_need     (config_need),
    .status_request  (status_request),
    .status_data     (status_data),
    .status_ack      (status_ack),
    .cfg_attr_count  (cfg_attr_count),
    .cfg_index_base  (cfg_index_base),
    .cfg_vertex_base (cfg_vertex_base),
    .cfg_apply       (cfg_apply),
    .cfg_valid       (cfg_valid),
    .cfg_waiting     (cfg_waiting),
    .front_idle      (front_idle),
    .back_idle       (back_idle),
    .vertex_error    (vertex_error),
    .index_error     (index_error),
    .issue           (issue)
  );

  // front end
  aiu_front u_front (
    .clk                  (clk_core),
    .port_reset           (core_port_reset),
    .logic_reset          (core_logic_reset),
    .scan_enable          (scan_en),
    .rast_valid           (rast_valid),
    .rast_ready           (rast_ready),
    .rast_first           (rast_first),
    .rast_quad            (rast_quad),
    .rast_tile_x          (rast_tile_x),
    .rast_tile_y          (rast_tile_y),
    .axi_arvalid          (axi_arvalid),
    .axi_arready          (axi_arready),
    .axi_araddr           (axi_araddr),
    .axi_arid             (axi_arid),
    .axi_arlen            (axi_arlen),
    .axi_arsize           (axi_arsize),
    .axi_arburst          (axi_arburst),
    .axi_rvalid           (axi_rvalid),
    .axi_rready           (axi_rready),
    .axi_rdata            (axi_rdata),
    .axi_rid              (axi_rid),
    .axi_rresp            (axi_rresp),
    .axi_rlast            (axi_rlast),
    .cfg_attr_count       (cfg_attr_count),
    .cfg_index_base       (cfg_index_base),
    .cfg_vertex_base      (cfg_vertex_base),
    .cfg_apply            (cfg_apply),
    .cfg_valid            (cfg_valid),
    .cfg_waiting          (cfg_waiting),
    .front_idle           (front_idle),
    .vertex_error         (vertex_error),
    .index_error          (index_error),
    .issue                (issue),
    .tile0_enable         (tile0_enable),
    .tile0_write_enable   (tile0_write_enable),
    .tile0_address        (tile0_address),
    .tile0_write_data     (tile0_write_data),
    .tile0_read_data      (tile0_read_data),
    .tile1_enable         (tile1_enable),
    .tile1_write_enable   (tile1_write_enable),
    .tile1_address        (tile1_address),
    .tile1_write_data     (tile1_write_data),
    .tile1_read_data      (tile1_read_data),
    .index_enable         (index_enable),
    .index_write_enable   (index_write_enable),
    .index_address        (index_address),
    .index_write_data     (index_write_data),
    .index_read_data      (index_read_data),
    .vertex0_enable       (vertex0_enable),
    .vertex0_write_enable (vertex0_write_enable),
    .vertex0_address      (vertex0_address),
    .vertex0_write_data   (vertex0_write_data),
    .vertex0_read_data    (vertex0_read_data),
    .vertex1_enable       (vertex1_enable),
    .vertex1_write_enable (vertex1_write_enable),
    .vertex1_address      (vertex1_address),
    .vertex1_write_data   (vertex1_write_data),
    .vertex1_read_data    (vertex1_read_data),
    .group_valid          (group_valid),
    .group_ready          (group_ready),
    .group_slot           (group_slot),
    .group_x              (group_x),
    .group_y              (group_y),
    .group_triangle       (group_triangle),
    .group_cover          (group_cover),
    .operand_x            (operand_x),
    .operand_y            (operand_y),
    .operand_w            (operand_w),
    .operand_attr         (operand_attr),
    .operand_release      (operand_release)
  );

  // back end
  aiu_back #(
    .LANES (LANES)
  ) u_back (
    .clk             (clk_core),
    .port_reset      (core_port_reset),
    .logic_reset     (core_logic_reset),
    .scan_enable     (scan_en),
    .cfg_attr_count  (cfg_attr_count),
    .group_valid     (group_valid),
    .group_ready     (group_ready),
    .group_slot      (group_slot),
    .group_x         (group_x),
    .group_y         (group_y),
    .group_triangle  (group_triangle),
    .group_cover     (group_cover),
    .operand_x       (operand_x),
    .operand_y       (operand_y),
    .operand_w       (operand_w),
    .operand_attr    (operand_attr),
    .operand_release (operand_release),
    .back_idle       (back_idle),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data),
    .out_last        (out_last)
  );

  // tile buffers
  aiu_sram_256x64 u_tile0 (
    .clk          (clk_core),
    .enable       (tile0_enable),
    .write_enable (tile0_write_enable),
    .address      (tile0_address),
    .write_data   (tile0_write_data),
    .read_data    (tile0_read_data)
  );

  aiu_sram_256x64 u_tile1 (
    .clk          (clk_core),
    .enable       (tile1_enable),
    .write_enable (tile1_write_enable),
    .address      (tile1_address),
    .write_data   (tile1_write_data),
    .read_data    (tile1_read_data)
  );

  // index cache data
  aiu_sram_256x64 u_index (
    .clk          (clk_core),
    .enable       (index_enable),
    .write_enable (index_write_enable),
    .address      (index_address),
    .write_data   (index_write_data),
    .read_data    (index_read_data)
  );

  // vertex words
  aiu_sram_64x256 u_vertex0 (
    .clk          (clk_core),
    .enable       (vertex0_enable),
    .write_enable (vertex0_write_enable),
    .address      (vertex0_address),
    .write_data   (vertex0_write_data),
    .read_data    (vertex0_read_data)
  );

  aiu_sram_64x256 u_vertex1 (
    .clk          (clk_core),
    .enable       (vertex1_enable),
    .write_enable (vertex1_write_enable),
    .address      (vertex1_address),
    .write_data   (vertex1_write_data),
    .read_data    (vertex1_read_data)
  );

endmodule
