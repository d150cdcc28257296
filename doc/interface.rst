Indigirka-AIU interface
=======================

The block ``aiu`` has two clocks. ``clk_core`` (800 MHz) clocks the rasterizer input, the
shader-core output, the AXI4 read port and all core logic. ``clk_reg`` (200 MHz) clocks only the
register port. The two clocks are asynchronous. Every port is registered at the pin on its own
clock.

Ports
-----

============================ ===== ========= ====================================================
Port                         Dir   Clock     Function
============================ ===== ========= ====================================================
``clk_core``                 in              core clock
``clk_reg``                  in              register clock
``rst_core_n``               in    async     core reset, active low
``rst_reg_n``                in    async     register reset, active low
``rast_valid``               in    clk_core  rasterizer transfer valid
``rast_ready``               out   clk_core  block accepts a transfer
``rast_first``               in    clk_core  first transfer of a tile
``rast_quad[63:0]``          in    clk_core  four 16-bit triangle IDs of one quad
``rast_tile_x[9:0]``         in    clk_core  tile column, valid with ``rast_first``
``rast_tile_y[9:0]``         in    clk_core  tile row, valid with ``rast_first``
``out_valid``                out   clk_core  output beat valid
``out_ready``                in    clk_core  consumer accepts a beat
``out_data[191:0]``          out   clk_core  output beat
``out_last``                 out   clk_core  last beat of a pixel
``axi_arvalid``              out   clk_core  AXI4 read address valid
``axi_arready``              in    clk_core  AXI4 read address ready
``axi_araddr[39:0]``         out   clk_core  byte address
``axi_arid[3:0]``            out   clk_core  0 for vertex reads, 1 for index reads
``axi_arlen[7:0]``           out   clk_core  beats minus one
``axi_arsize[2:0]``          out   clk_core  always 3'b100 (16 bytes)
``axi_arburst[1:0]``         out   clk_core  always 2'b01 (INCR)
``axi_rvalid``               in    clk_core  read data valid
``axi_rready``               out   clk_core  block accepts read data
``axi_rdata[127:0]``         in    clk_core  read data
``axi_rid[3:0]``             in    clk_core  read ID
``axi_rresp[1:0]``           in    clk_core  read response
``axi_rlast``                in    clk_core  last beat of a burst
``reg_req``                  in    clk_reg   register request
``reg_we``                   in    clk_reg   1 for a write
``reg_addr[7:0]``            in    clk_reg   byte address of a 32-bit register
``reg_wdata[31:0]``          in    clk_reg   write data
``reg_ack``                  out   clk_reg   register acknowledge
``reg_rdata[31:0]``          out   clk_reg   read data, valid while ``reg_ack`` is high
``scan_en``                  in    both      scan shift enable, 0 in functional mode
``scan_mode``                in    both      scan test mode, 0 in functional mode
``scan_in[7:0]``             in    both      scan chain inputs
``scan_out[7:0]``            out   both      scan chain outputs
============================ ===== ========= ====================================================

Chains 0 to 6 are clocked by ``clk_core`` and chain 7 by ``clk_reg``. In functional mode
``scan_en`` and ``scan_mode`` must be held at 0.

Rasterizer input
----------------

A transfer takes place on a rising edge of ``clk_core`` where ``rast_valid`` and ``rast_ready``
are both high. A tile is exactly 256 transfers, one quad each, in quad raster order: transfer
``i`` carries the quad at quad address ``i = {qy[3:0], qx[3:0]}``. The first transfer of a tile
carries ``rast_first`` and the tile origin. ``rast_tile_x`` and ``rast_tile_y`` are ignored on
the other transfers.

A quad holds the IDs of samples (0,0), (1,0), (0,1) and (1,1) in bits 15:0, 31:16, 47:32 and
63:48. The sample (sx, sy) of quad (qx, qy) in tile (tx, ty) is the pixel

.. code-block:: text

   X = 32*tx + 2*qx + sx
   Y = 32*ty + 2*qy + sy

ID 16'hFFFF marks an uncovered sample. Any other value is a triangle ID.

``rast_ready`` is low in these cases:

* during a core reset, and from its end until a configuration has been applied;
* when the next transfer would start a tile and no tile buffer is free;
* when the next transfer would start a tile and a new configuration waits to be applied.

``rast_ready`` can also be low in other cycles, and a transfer then waits for it. ``rast_valid``
may fall, and the other inputs change, in any cycle without a transfer.

A transfer with ``rast_first`` always starts a new tile. If it arrives before the current tile
has its 256 transfers, the partial tile is discarded. After a core reset the block accepts and
drops transfers until one carries ``rast_first``.

A partial tile keeps the core busy until its 256th transfer or a later ``rast_first``. A tile
that discards a partial tile starts under the configuration in force, even while a copy waits.

Shader-core output
------------------

A beat is transferred on a rising edge of ``clk_core`` where ``out_valid`` and ``out_ready`` are
both high. While ``out_valid`` is high and ``out_ready`` is low, ``out_valid``, ``out_data`` and
``out_last`` stay unchanged. The consumer may hold ``out_ready`` low for any number of cycles.

A pixel with N scalars takes ``ceil(N/4)`` beats, which leave in consecutive transfers, with
``out_last`` on the last. Beat ``k`` of a pixel is

============= =========================================================
Bits          Field
============= =========================================================
191:176       pixel row Y
175:160       pixel column X
159:144       triangle ID
143:128       LOD, signed fixed point with eight fraction bits
127:96        scalar 4k+3 (FP32)
95:64         scalar 4k+2
63:32         scalar 4k+1
31:0          scalar 4k
============= =========================================================

Scalar fields at or above N in the last beat are zero. The header fields (Y, X, triangle and LOD)
are repeated in every beat.

For each quad, the block produces one group for each distinct triangle ID among its covered
samples, in the order in which the IDs first appear in sample order. A group outputs the pixels
of its covered samples, in sample order. The groups of one quad leave one after another.
Quads leave in issue order, which depends on memory latency, so the order of quads is free. The
value of every field is given by the arithmetic in the specification.

AXI4 read port
--------------

The block reads memory only. ``axi_arvalid`` stays high with its address and control fields
unchanged until ``axi_arready`` is high on a rising edge. ``axi_arsize`` is always 16 bytes and
``axi_arburst`` always INCR.

============ ======= ========================================== =====================
Read          arid    ``axi_araddr``                             ``axi_arlen``
============ ======= ========================================== =====================
index pair    1       ``INDEX_BASE + 8*(id & ~1)``               0
vertex        0       ``VERTEX_BASE + 64*index``                 ``ceil((3+N)/4) - 1``
============ ======= ========================================== =====================

The sums wrap modulo 2^40.

At most one index read and at most 16 vertex reads are outstanding. A vertex burst never
crosses a 4 KB boundary, because ``VERTEX_BASE`` is 64-byte aligned.

``axi_rready`` is high whenever the core is out of reset, so every beat is accepted in the
cycle it is offered. The memory returns bursts of one ID in request order. It may interleave
beats of ID 0 and ID 1 in any way. A read completes on the beat with ``axi_rlast``.

Index memory holds 8 bytes a triangle: v0, v1 and v2 as 16-bit little-endian words in bytes 0
to 5, and two unused bytes. An index read returns the even triangle in bytes 0 to 7 and the odd
triangle in bytes 8 to 15 of its beat.

Vertex memory holds 64 bytes a vertex, as 32-bit little-endian words: x, y, 1/w and scalars
a0 to a11, then one unused word. Beat ``b`` of a vertex read holds words 4b to 4b+3, with word
4b in bits 31:0. x and y are signed fixed point with eight fraction bits in bits 23:0 of their
words. Bits 31:24 are ignored. 1/w and the scalars are FP32.

A response other than OKAY (0) or EXOKAY (1) is an error. An erroneous read still completes, and
every quad that waits for it proceeds with the data as returned. The vertex slot or index pair
stays invalid, so the next lookup reads it again, and the sticky bit ``VERTEX_ERROR`` or
``INDEX_ERROR`` is set. Pixels computed from that data are not predictable.

Register port
-------------

An access is a four-phase handshake on ``clk_reg``:

1. The requester drives ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``. It
   holds all four unchanged while ``reg_req`` is high.
2. The block performs the access and raises ``reg_ack``. Counting the first rising edge of
   ``clk_reg`` at which ``reg_req`` is high as edge 1, ``reg_ack`` rises at the latest on edge 4.
   For a read,
   ``reg_rdata`` holds the data while ``reg_ack`` is high. ``reg_rdata`` is zero while
   ``reg_ack`` is low.
3. The requester lowers ``reg_req``.
4. The block lowers ``reg_ack``. Counting the first rising edge at which ``reg_req`` is low as
   edge 1, ``reg_ack`` falls at the latest on edge 4. The requester may raise ``reg_req`` again once
   it has seen ``reg_ack`` low.

Every access is acknowledged. Addresses not in the table read zero and ignore writes.
``reg_addr[1:0]`` is ignored.

======= ================== ==== ========== =========================================================
Address Register           Type Reset      Function
======= ================== ==== ========== =========================================================
0x00    ``ID``             RO   0x41495501 block identifier
0x04    ``ATTR_COUNT``     RW   1          bits 3:0: scalars a vertex, N; a write of 0 stores 1 and
                                           a write above 12 stores 12 (bits 3:0 alone, so a write
                                           of 0x10 stores 1)
0x08    ``INDEX_BASE_LO``  RW   0          bits 31:4: address bits 31:4; bits 3:0 read 0
0x0C    ``INDEX_BASE_HI``  RW   0          bits 7:0: address bits 39:32
0x10    ``VERTEX_BASE_LO`` RW   0          bits 31:6: address bits 31:6; bits 5:0 read 0
0x14    ``VERTEX_BASE_HI`` RW   0          bits 7:0: address bits 39:32
0x18    ``CONTROL``        WO   0          bit 0 ``INVALIDATE``: write 1 to send the configuration
                                           again, which empties both caches when applied; reads 0
0x1C    ``STATUS``         RO   0          bit 0 ``IDLE``, bit 1 ``VERTEX_ERROR``, bit 2
                                           ``INDEX_ERROR``, bit 3 ``CONFIG_WAITING``
0x20    ``PERF_ISSUES``    RO   0          bits 15:0: quads issued since the core reset, saturating
0x24    ``PERF_SPAN``      RO   0          bits 15:0: cycles from the first to the last issue since
                                           the core reset, both counted, saturating
======= ================== ==== ========== =========================================================

The unused bits of every register read zero.

Configuration
-------------

The configuration is N, ``INDEX_BASE`` and ``VERTEX_BASE``. The core uses a copy of it. A write
to any register from ``ATTR_COUNT`` to ``VERTEX_BASE_HI``, or a write of 1 to
``CONTROL.INVALIDATE``, marks the configuration as changed. The
register block then sends a copy to the core as soon as no copy is in transfer. A copy reaches
the core at most 12 ``clk_reg`` cycles after ``reg_ack`` rises for the write, and from then the
core starts no new tile until it has applied it. The core keeps
the copy until it is idle, and then applies it and empties the index and vertex caches. The core
is idle when both tile buffers are empty, no quad is in flight, no read is outstanding and the
output is empty.

``CONFIG_WAITING`` reads 1 from a configuration write until the core has applied the latest copy.
``IDLE`` reads 1 when the core was idle in the latest status update and ``CONFIG_WAITING`` is 0.
A status update reaches the register block at least every 32 ``clk_reg`` cycles.

To change the configuration or to invalidate the caches after index or vertex memory has been
rewritten, software must:

1. stop the rasterizer after the last tile of a frame;
2. wait until ``IDLE`` reads 1;
3. write the registers, and ``CONTROL.INVALIDATE`` if memory was rewritten with an unchanged
   configuration;
4. wait until ``IDLE`` reads 1 again, then start the rasterizer.

If software writes while tiles stream, the copy waits in the core. The core then holds
``rast_ready`` low at the start of the next tile, finishes the tiles it has, applies the copy and
goes on. A frame can then mix two configurations at a tile boundary, never within a tile.

``VERTEX_ERROR`` and ``INDEX_ERROR`` are cleared by a core reset and when a configuration is
applied. ``PERF_ISSUES`` and ``PERF_SPAN`` are cleared by a core reset.

Resets
------

Each reset is asserted asynchronously, must stay low for at least four cycles of its own clock,
and is synchronized on both edges inside the block. Both clocks must run during a reset. The
port registers of a domain enter reset two or three cycles after its reset pin falls, and the
logic behind them one cycle later. The ports of that domain then accept no transfer:
``rast_ready``, ``out_valid``, ``axi_arvalid``, ``axi_rready`` or ``reg_ack`` is low.

A core reset alone discards the tile store, every quad and read in flight, and any pixel
partly sent, so the output consumer must be reset with ``rst_core_n``. The AXI4 interconnect
must be reset with ``rst_core_n`` too. After the reset the core requests the configuration from
the register block and holds ``rast_ready`` low until it has applied the copy, so the
programmed values stay in force. The register block answers with the copy it sent last.

A register reset alone returns the registers to their reset values and lowers ``reg_ack``. It
does not change the copy that the core uses, and a transfer in progress still delivers a whole
copy, old or new. ``STATUS``, ``PERF_ISSUES`` and ``PERF_SPAN`` then read 0 until the next
status update, which shows the core's error bits and counters again. A request still high when
the reset ends is served as a new access. Software must write the configuration again after a register reset. Until it
does, a later core reset leaves the core waiting for a configuration, with ``rast_ready`` low.

At power-on the handshake flops of both domains hold unknown values until their own reset
reaches them, and the core would take an unknown configuration request as a real one. Both
resets must therefore be low together at power-on, and ``rst_core_n`` must stay low until
``rst_reg_n`` has been low for at least four ``clk_reg`` cycles. A later reset of either
domain alone needs no such order.

In ``scan_mode`` both reset synchronizers are bypassed.

Ordering where requests meet
----------------------------

============================================== =====================================================
Requests                                       Outcome
============================================== =====================================================
Index or vertex fill against a lookup of the   The lookup that finds the slot or pair pending waits
same slot or pair                              for the fill, including a lookup made in the cycle
                                               the fill completes.
Fill write against a read of the same SRAM     The fill writes first. The read waits one cycle.
Register write against a configuration         The held copy changes only between transfers. The
transfer                                       write is sent in the next transfer.
Tile fill against resolve                      Each uses its own tile buffer. A buffer is refilled
                                               only after the walker has read its last quad.
Two register accesses                          Served one at a time, in order.
Core reset against a register access           The register access completes in ``clk_reg``. Status
                                               reads during the reset may show old values.
============================================== =====================================================
