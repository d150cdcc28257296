Indigirka-AIU specification
===========================

Indigirka-AIU resolves a visibility buffer into interpolated attributes for one shader core. The
rasterizer writes a 16-bit triangle ID per sample into a 32x32-sample tile. The block walks the
tile by quad, looks up each triangle's three vertex indices, fetches the vertices over AXI4,
recomputes perspective-correct barycentrics for every pixel, interpolates up to twelve FP32
scalars and forms a texture LOD from the first two. It is one flat ASAP7 macro, ``aiu``, with
five SRAM macros, closed at 800 MHz at the slow corner.

The ports, registers, protocols and reset behaviour are specified in the interface document
(``doc/interface.rst``). This document specifies the function, the number formats, the pipeline,
the clocking and the floorplan.

Number formats and arithmetic
-----------------------------

Vertex positions are signed fixed point with eight fraction bits, 24 bits wide. The centre of
pixel (X, Y) is ``p = (256*X + 128, 256*Y + 128)`` in the same format. Edge functions are exact
integers:

.. code-block:: text

   E(a, b, p) = (bx - ax)*(py - ay) - (by - ay)*(px - ax)      51-bit signed
   e0 = E(v1, v2, p)    e1 = E(v2, v0, p)    e2 = E(v0, v1, p)

All other arithmetic is IEEE 754 binary32 (FP32). Each operation is rounded separately to
nearest, ties to even, in exactly this order:

.. code-block:: text

   f_i = float(e_i)
   g_i = f_i * w_i                       w_i is the 1/w of vertex i
   s   = (g0 + g1) + g2
   r   = 1 / s
   b_i = g_i * r
   scalar k = (b0*a0k + b1*a1k) + b2*a2k

The following rules hold for every FP32 operation, including the conversion ``float``:

* An input with a zero exponent field is taken as a zero of the same sign.
* The result is rounded to 24 significant bits with an unbounded exponent. If the rounded
  magnitude is below 2^-126, the result is a zero with the sign of the exact result. If it is
  2^128 or more, the result is an infinity.
* An exact zero sum is +0, except that (-0) + (-0) is -0. A product has the exclusive OR of the
  signs. ``1/(+0)`` is +infinity, ``1/(-0)`` is -infinity and ``1/(±infinity)`` is ±0.
* Infinity minus infinity, zero times infinity and any operation with a NaN input give NaN.
  Every NaN result is the single value 0x7FC00000.

``float(e)`` of a 51-bit integer is exact below 2^24 in magnitude and never overflows.

Derivatives and LOD
~~~~~~~~~~~~~~~~~~~

Scalars 0 and 1 (u and v) are evaluated with the group's triangle at all four sample positions
of the quad, covered or not. With ``s(sx, sy)`` the value at sample (sx, sy):

.. code-block:: text

   dux = u(1,0) - u(0,0)     duy = u(0,1) - u(0,0)
   dvx = v(1,0) - v(0,0)     dvy = v(0,1) - v(0,0)
   m   = max(dux*dux + dvx*dvx, duy*duy + dvy*dvy)

With N = 1 there is no v, and ``dvx`` and ``dvy`` are +0. ``max`` gives NaN if either input is
NaN. The LOD is ``log2pl(m)/2`` as a 16-bit signed fixed-point number with eight fraction bits:

========================= =========================================================
m                         LOD
========================= =========================================================
NaN or +infinity          16'h7FFF
zero                      16'h8000
normal, exponent field E, ``(L + 2^15) >>> 16`` with ``L = (E - 127)*2^23 + F``, which
fraction field F          rounds to nearest with ties toward +infinity
========================= =========================================================

Every pixel of a group carries the group's LOD.

Pipeline
--------

========================= ====================================================================
Unit                      Function
========================= ====================================================================
tile store                double buffer in ``u_tile0`` and ``u_tile1``; the rasterizer fills
                          one while the walker reads the other
quad walker               reads the 256 quads of a tile in order, finds the distinct
                          triangles of each quad, and passes uncovered quads at one a
                          cycle
index cache               direct mapped on id[7:0] in ``u_index``, tag id[15:8] in the
                          word's unused bits, valid bits in flip-flops; a miss blocks the
                          walker and one 16-byte read fills both triangles of the pair
vertex tags               64 fully associative slots with tag, valid, pending and pin count
gather                    looks up a quad's vertices one a cycle, pins each slot once per
                          quad and writes a reorder entry when every slot is held
fetch unit                AR queue, registered R channel, beat assembly into 256-bit words,
                          fill completion event
reorder buffer            16 quads, each with a 64-bit mask of the slots it waits for; a fill
                          clears its bit in every entry, and the oldest ready entry issues in
                          the same cycle into a 16-deep issue queue
vertex reader             reads an issued quad's vertices, one a cycle from both vertex SRAMs,
                          into a double-buffered operand store, then unpins the slots
barycentric unit          one (pixel, triangle) evaluation every 2 cycles
interpolation lanes       ``LANES`` lanes of one FP32 multiplier and one FP32 adder
derivative unit           quad differences of scalars 0 and 1, and the LOD
output stage              beat formatting and a two-entry skid buffer at the port
register block            registers, configuration transfer and status, in ``clk_reg``
========================= ====================================================================

A quad with c covered samples in its group's triangle has E = 4*min(N,2) + c*max(N-2,0)
evaluations, each one scalar at one position. The evaluations of a group go to the lanes in
turn, and a lane takes 3 cycles for one, so a group costs 3*ceil(E/LANES) cycles. A fully covered
quad at N = 4 with two lanes takes 24 cycles, which is 6 cycles a pixel. The barycentric unit
bounds a group at 8 cycles, so a group costs max(8, 3*ceil(E/LANES)) cycles in steady state.

That cost holds only if enough groups wait between the barycentric unit and the lanes. A group's
weights are written 34 to 40 cycles after the back end takes it, and at N = 1 its last
evaluation issues about 42 cycles after it was taken, so six groups are in flight. The back end therefore
keeps each group's weights in one of six banks and its N scalars in a ring of 36 words (scalar k
of the three vertices, 96 bits each) from acceptance until its last evaluation issues. The
barycentric unit copies 1/w when it takes the group, the scalars are copied one word a cycle from
the next cycle on, and the operand slot is released after max(N, 2) cycles, so the two operand
slots do not limit the rate. A queue of 16 group headers carries each group from acceptance to
the output. At N = 12 three groups fill the ring, which is enough for the 18 cycles of a group
that covers one sample.

Reorder loop
~~~~~~~~~~~~

The fill completion event is registered. In one cycle it clears the slot's bit in every entry's
mask, selects the oldest entry whose mask is then empty, and writes that entry's number into the
issue queue. Each entry's mask is reduced against the next fill a cycle early, from the decoded
slot that the fill register takes in, so the wake-up starts at one clear bit an entry; the clear
bit always equals the reduction of the mask against the registered fill (Indigirka-AIU
verification, section Formal proof), and the loop holds only the select through the age matrix
and the queue write. An entry written in the cycle of a fill, or holding a slot whose fill is in flight,
sees the fill, so no entry can miss its wake-up. The entry frees and unpins its slots after the
vertex reader has read it. A slot is never taken for a new vertex while it is pinned or pending,
so no slot has two fills in flight.

Throughput figures
~~~~~~~~~~~~~~~~~~

``cycles_per_pixel`` is measured in the workload run (N = 4, several tiles of large triangles).
The first and the last 1024 pixels to leave are left out, and the figure is the number of
``clk_core`` cycles between the ``out_last`` of the remaining first and last pixels divided by
the number of pixels between them.

``issues_per_cycle`` is ``PERF_ISSUES / PERF_SPAN`` after a run at N = 1 in which 16 reorder
entries wait on 16 distinct slots and the 16 one-beat fills then return on consecutive cycles.

Clocking and resets
-------------------

``clk_core`` (1.25 ns) clocks the core logic and the five SRAMs. ``clk_reg`` (5.0 ns) clocks
only the register block, and the two are asynchronous. Two crossings join them, the
configuration transfer and the status update, both four-phase handshakes on two-flop
synchronizers with the data held in the sending domain (see the unit document). They are
bounded in the constraints to one period of the receiving clock, with no hold check. Each reset
has its own synchronizer of three flops, which synchronizes both edges, so the port registers
enter reset on a clock edge, one cycle before the logic behind them. ``scan_mode`` bypasses both
synchronizers.

Wide registers that load rarely (operand slots, reorder payload, tags, results, weights) are
clock gated through ICG cells, whose test enable is ``scan_en``. The scan flops form eight
chains: seven on ``clk_core`` of 4,106 to 4,108 flops each and one of 270 on ``clk_reg``. Only
the six reset synchronizer flops stay off the chains.

Each clock has its own tree of LVT buffers (BUFx12f), estimated on M5 and routed on M4 to M7.
The SRAM clock pins are taken off ``clk_core`` before the tree is built and each is then
connected to the nearest leaf buffer of the ungated register tree, so that the SRAMs are
clocked with the flops that they talk to rather than on a macro tree of their own. The scan
flops of a chain are ordered by clock net and then by location, because neighbours on one
branch of the tree see little skew and their short shift paths then need few hold buffers.

The timing budget at the slow corner (SS, 0.63 V, 100 C) takes 38 ps of setup uncertainty on
``clk_core`` and 150 ps on ``clk_reg``, 8 ps for hold, 5% OCV on cells and nets and 10% on the
SRAMs, which have only a typical view. Port delays count from the mean clock arrival. With the
rasterizer's 560 ps, the AXI port's 625 ps and the output's 500 ps, at most about 600 to 700 ps
remain inside the block, so every port is registered at the pin. The inputs that drive logic
ahead of their first flop are ``axi_arready``, which selects the load of the AR registers,
``out_ready``, which loads the output and skid registers, and ``rast_valid`` and
``rast_first``, which decide the next ``rast_ready``.

Floorplan
---------

The plan's estimate of 50,000 cells gave a core of 186 x 116 um. The first synthesis gave
121,204 cells at three lanes, mostly because the block holds 24,546 flops against the 10,000 of
the estimate, so the outline is derived from the synthesized area instead:

.. code-block:: text

   (17,107 um2 of cells + 5,219 um2 of SRAMs) / 0.56 = 39,868 um2
   height = sqrt(39,868 / 1.6) = 157.9 um, rounded to 73 x 2.16 = 157.68 um
   width  = 39,868 / 157.68 = 252.8 um

The height is a multiple of 2.16 um, which is a whole number of rows (0.27 um) and of M4 tracks
(0.048 um), so the SRAMs on the north edge keep their pins on track. The die adds a margin of
2.16 um on each side.

The RTL is frozen at commit 48a220e, and the outline with it:

======== ========== =========== ==========
Outline  Width (um) Height (um) Area (um2)
======== ========== =========== ==========
Core     252.828    157.680     39,866
Die      257.148    162.000     41,658
======== ========== =========== ==========

From the freeze on, an RTL change needs a reason from a report, a review or a failing test,
named in its commit message.

Every SRAM abuts a core edge, because rows under 14 um beside a macro get no taps, and faces its
pin edge (all pins on M4) toward the logic that uses it:

============= ====== ===================== =========================================
SRAM          Orient Edge                  Pin edge faces
============= ====== ===================== =========================================
``u_tile0``   MY     west, south corner    east, the tile store and walker
``u_tile1``   MY     west, north corner    east, the tile store and walker
``u_index``   MY     south, east of the    east, the index cache
                     tile0 channel
``u_vertex0`` MY     north                 east, the shared vertex channel
``u_vertex1`` R0     north, east corner    west, the shared vertex channel
============= ====== ===================== =========================================

``u_vertex1`` takes the north-east corner. A strip of 25 um east of it, first left for the
output registers, filled with logic that could reach the rest only around the SRAM, and its
nets and clock wires missed timing at global routing (runs/back_end.rst, nineteenth and
twenty-first runs).

Each pin edge has a channel of 25 um (30 um shared between the vertex SRAMs) at 50% placement
density, which leaves room for the hold buffers that the SRAM inputs need and keeps the read
data registers next to the pins. The rasterizer pins lie on M4 in the west gap between the tile
SRAMs, the output pins on M4 on the east edge south of ``u_vertex1``, the AXI pins on M5 on the north edge near the
vertex channel, and the register, clock, reset and scan pins on M5 on the south edge. Signals
route on M2 to M7. M8 and M9 carry only the power mesh, whose top straps are the block's supply
pins, and the SRAM supply pins on M4 are strapped by M5 and M6.
