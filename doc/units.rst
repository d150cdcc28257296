Indigirka-AIU unit interfaces
=============================

The top ``aiu`` holds two reset synchronizers, the register block, the core control, the front
end, the back end and the five SRAM wrappers. Every unit below the top is clocked by
``clk_core`` except the register block. All resets inside the block are synchronous and active
high. Each unit gets ``port_reset`` for its port registers and ``logic_reset`` for the rest.

================= ======================= ====================================================
Instance          Module                  Contents
================= ======================= ====================================================
``u_core_reset``  ``aiu_reset_sync``      reset synchronizer of ``clk_core``
``u_reg_reset``   ``aiu_reset_sync``      reset synchronizer of ``clk_reg``
``u_registers``   ``aiu_register_block``  register port, registers, configuration sender,
                                          status receiver (``clk_reg``)
``u_control``     ``aiu_core_control``    configuration receiver and shadow, apply at idle,
                                          status sender, error bits, issue counters
``u_front``       ``aiu_front``           tile store control, walker, index cache, vertex
                                          tags, gather, fetch unit, reorder buffer, issue
                                          queue, vertex reader, operand store
``u_back``        ``aiu_back``            barycentric unit, lanes, derivative unit, result
                                          store, output stage
``u_tile0``       ``aiu_sram_256x64``     tile buffer 0
``u_tile1``       ``aiu_sram_256x64``     tile buffer 1
``u_index``       ``aiu_sram_256x64``     index cache data
``u_vertex0``     ``aiu_sram_64x256``     vertex words 0 to 7
``u_vertex1``     ``aiu_sram_64x256``     vertex words 8 to 15
================= ======================= ====================================================

Wrappers
--------

``aiu_sram_256x64`` and ``aiu_sram_64x256`` have ``clk``, ``enable``, ``write_enable``,
``address``, ``write_data`` and ``read_data``. A read (``enable`` high, ``write_enable`` low)
returns the word on ``read_data`` in the next cycle. ``read_data`` is undefined in every other
cycle, so the user must register it in exactly that cycle. A write writes the whole word.

``aiu_clock_gate`` (``clk``, ``enable``, ``scan_enable``, ``gated_clk``) is an ICG cell. The
enable is latched while ``clk`` is low. ``aiu_sync`` is a two-flop synchronizer.

Core control
------------

================================ ===== ======================================================
Signal                           Dir   Function
================================ ===== ======================================================
``cfg_attr_count[3:0]``          out   N in force, 1 to 12
``cfg_index_base[39:4]``         out   INDEX_BASE in force
``cfg_vertex_base[39:6]``        out   VERTEX_BASE in force
``cfg_apply``                    out   one-cycle pulse: a copy is applied in this cycle;
                                       the front end empties both caches; raised only while
                                       ``front_idle`` and ``back_idle`` are high
``cfg_valid``                    out   a copy has been applied since the core reset
``cfg_waiting``                  out   a copy waits; the front end starts no new tile
``front_idle``, ``back_idle``    in    the unit holds no work (see below)
``vertex_error``                 in    pulse: a vertex read completed with an error
``index_error``                  in    pulse: an index read completed with an error
``issue``                        in    pulse: a reorder entry issued in this cycle
================================ ===== ======================================================

``cfg_*`` values change only in the cycle of ``cfg_apply``. The reset value of the copy in force
is N = 1 and both bases 0, with ``cfg_valid`` low.

Configuration and status crossings
----------------------------------

Both crossings are four-phase handshakes with the data held stable in the sending domain while
the request is high (scheme ``qualified``). Each level is synchronized by ``aiu_sync``.

============================ ========== ==========================================================
Signal                       Direction  Function
============================ ========== ==========================================================
``config_request``           reg->core  level; a copy is held on ``config_data``
``config_data[74:0]``        reg->core  {seq, attr_count[3:0], index_base[39:4], vertex_base[39:6]}
``config_ack``               core->reg  level; the core has taken the copy into its shadow
``config_need``              core->reg  level; set by the core reset, cleared when a copy is
                                        applied
``status_request``           core->reg  level; a status word is held on ``status_data``
``status_data[35:0]``        core->reg  {idle, vertex_error, index_error, applied_seq,
                                        perf_span[15:0], perf_issues[15:0]}
``status_ack``               reg->core  level; the register block has taken the status word
============================ ========== ==========================================================

The register block holds the copy in ``config_hold``, which has no reset and is loaded from the
registers only while the handshake is idle (request low and synchronized acknowledge low). It
loads and sends when a configuration write is waiting, toggling ``seq`` each time. It sends the
held copy again, unchanged, when the synchronized ``config_need`` is high, the handshake is idle
and a copy has been loaded since the register reset. The core takes ``config_data`` into its
shadow when it first sees the synchronized request high, raises ``config_ack``, and lowers it
after it sees the request low. ``config_ack`` and ``status_ack`` have no reset and follow their
synchronized request, so a reset on the receiving side cannot break the four-phase sequence.

``CONFIG_WAITING`` is high while a write waits, while a transfer is in progress, or, once a copy
has been loaded since the register reset, while the synchronized ``config_need`` is high, while
fewer than two status words have arrived since the transfer ended, or while ``applied_seq`` of
the latest status word differs from the ``seq`` of ``config_hold``. While a copy waits in the
shadow, the status word reports the inverse of the shadow's ``seq``, so a copy that replaces a
waiting one never reads as applied early.

The core sends a status word whenever its status handshake is idle, so updates follow each other
continuously.

Front end to back end
---------------------

The vertex reader fills two operand slots in turn, starting with slot 0 after reset. A slot holds
the three vertices of one group. For each loaded slot the front end offers one group header.

============================================= ===== ==============================================
Signal                                        Dir   Function
============================================= ===== ==============================================
``group_valid``                               out   a group header is offered
``group_ready``                               in    the back end takes it
``group_slot``                                out   operand slot of the group
``group_x[15:0]``, ``group_y[15:0]``          out   pixel of sample (0,0) of the quad
``group_triangle[15:0]``                      out   triangle ID
``group_cover[3:0]``                          out   bit s set when sample s is in the triangle
``operand_x[1:0][2:0][23:0]``                 out   vertex x by slot and vertex
``operand_y[1:0][2:0][23:0]``                 out   vertex y
``operand_w[1:0][2:0][31:0]``                 out   vertex 1/w
``operand_attr[1:0][2:0][11:0][31:0]``        out   vertex scalars
``operand_release``                           in    pulse: the back end is done with the oldest
                                                    slot that it has taken
============================================= ===== ==============================================

A slot's operands are stable from the cycle its header is offered until the back end releases
it. The back end releases slots in the order it took them, max(N, 2) + 1 cycles after taking
each, once it has copied the scalars and read x, y and 1/w. Scalars at or above N are don't care.
``group_cover`` is never zero.

``front_idle`` is high when both tile buffers are empty, the walker and the gather hold nothing,
the reorder buffer and the issue queue are empty, no read is outstanding and both operand slots
are free. ``back_idle`` is high when the back end holds no group and its output is empty.

SRAM ports of the front end
---------------------------

The front end drives the five SRAM wrappers through ports named ``tile0_*``, ``tile1_*``,
``index_*``, ``vertex0_*`` and ``vertex1_*``, each with ``enable``, ``write_enable``,
``address``, ``write_data`` and ``read_data``. The wrappers are instantiated in ``aiu`` so that
the macros keep the names ``u_tile0`` to ``u_vertex1``.

Port lists
----------

The port names below are binding, because ``aiu`` connects the units by name.

.. code-block:: systemverilog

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
     input  logic [63:0]   index_read_data,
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

   module aiu_back #(
     parameter int LANES = 2
   ) (
     input  logic          clk,
     input  logic          port_reset,
     input  logic          logic_reset,
     input  logic          scan_enable,
     input  logic [3:0]    cfg_attr_count,
     input  logic          group_valid,
     output logic          group_ready,
     input  logic          group_slot,
     input  logic [15:0]   group_x,
     input  logic [15:0]   group_y,
     input  logic [15:0]   group_triangle,
     input  logic [3:0]    group_cover,
     input  logic [1:0][2:0][23:0]        operand_x,
     input  logic [1:0][2:0][23:0]        operand_y,
     input  logic [1:0][2:0][31:0]        operand_w,
     input  logic [1:0][2:0][11:0][31:0]  operand_attr,
     output logic          operand_release,
     output logic          back_idle,
     output logic          out_valid,
     input  logic          out_ready,
     output logic [191:0]  out_data,
     output logic          out_last
   );

   module aiu_core_control (
     input  logic          clk,
     input  logic          logic_reset,
     input  logic          config_request,
     input  logic [74:0]   config_data,
     output logic          config_ack,
     output logic          config_need,
     output logic          status_request,
     output logic [35:0]   status_data,
     input  logic          status_ack,
     output logic [3:0]    cfg_attr_count,
     output logic [39:4]   cfg_index_base,
     output logic [39:6]   cfg_vertex_base,
     output logic          cfg_apply,
     output logic          cfg_valid,
     output logic          cfg_waiting,
     input  logic          front_idle,
     input  logic          back_idle,
     input  logic          vertex_error,
     input  logic          index_error,
     input  logic          issue
   );

   module aiu_register_block (
     input  logic          clk,
     input  logic          port_reset,
     input  logic          logic_reset,
     input  logic          reg_req,
     input  logic          reg_we,
     input  logic [7:0]    reg_addr,
     input  logic [31:0]   reg_wdata,
     output logic          reg_ack,
     output logic [31:0]   reg_rdata,
     output logic          config_request,
     output logic [74:0]   config_data,
     input  logic          config_ack,
     input  logic          config_need,
     input  logic          status_request,
     input  logic [35:0]   status_data,
     output logic          status_ack
   );

``config_request``, ``config_data``, ``status_ack`` leave ``clk_reg`` and ``config_ack``,
``config_need``, ``status_request``, ``status_data`` leave ``clk_core`` straight from flip-flops.
Each receiving unit synchronizes the levels itself with ``aiu_sync``.
