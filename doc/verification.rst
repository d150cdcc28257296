Indigirka-AIU verification
==========================

The block is verified against a bit-exact reference model written in Python. The model reads
the same configuration, index memory, vertex memory and tiles that a testbench drives into the
ports, and gives every pixel that the block must send, field by field. A generator runs the
model on a fixed set of cases and writes them to ``tests/cases/`` as ``$readmemh`` files, so a
self-checking testbench can load memory, stream the tiles and compare each output beat without
running Python. The vertex fill and reorder protocol is checked separately, before its RTL, by
two Murphi models (see the document Vertex fill protocol models).

Reference model
---------------

``model/aiu_model.py`` follows the interface and the specification directly and uses
``model/fp32.py`` for every FP32 operation. It has no dependency outside the Python standard
library.

=============================================== ============================================
Function                                        Result
=============================================== ============================================
``resolve(config, memory, tiles)``              every pixel of a list of tiles, in tile,
                                                quad, group and sample order
``evaluate_group(N, x, y, t, vertices, cover)`` the pixels of the group of triangle ``t``:
                                                ``x`` and ``y`` give the pixel of sample
                                                (0,0), bit s of ``cover`` marks sample s,
                                                ``vertices`` are three ``Vertex`` records
``barycentrics(vertices, x, y)``                the three FP32 weights at a pixel centre
``quad_groups(quad)``                           (triangle, cover) of each group of a 64-bit
                                                quad
``load_case(folder)``                           the parsed case, with its files checked
                                                against each other
``check_case(folder)``                          recomputes a case and compares it with its
                                                ``expected.hex``
=============================================== ============================================

For each quad the model finds the distinct triangle IDs in sample order and skips 16'hFFFF. For
each group it reads the triangle's three indices at ``INDEX_BASE + 8*id`` and each vertex at
``VERTEX_BASE + 64*index``, taking x and y from bits 23:0 of their words and only the N scalars
that a vertex burst carries. It evaluates scalars 0 and 1 at all four samples for the LOD, and
every scalar at the covered samples. Scalars at or above N are zero. Reading memory that a case
did not load raises an error.

The command ``python3 model/aiu_model.py`` runs the model's self-test, and with case folders as
arguments it also recomputes each case and compares it with its ``expected.hex``. The self-test
checks a hand-worked triangle, the LOD table, the special values and the group order:

* The right triangle (0,0), (8,0), (0,8) with 1/w = 1 gives, at pixel (1,2), edge functions
  2^21, 786432 and 1310720 and weights 0.5, 0.1875 and 0.3125. With u = 4x and v = 8y at the
  vertices, u is 6.0, v is 20.0 and the LOD is 3.0 (16'h0300), because m = max(4^2, 8^2).
* Infinite, NaN, denormal, huge and tiny scalars, 1/w = 0 at one and at all vertices, a
  zero-area triangle and an extrapolated weight that overflows a product each give the result
  that the arithmetic rules of the specification require.

Case files
----------

Every case is a folder in ``tests/cases/`` with five files. Each line holds one value in plain
hexadecimal with leading zeros, with no address markers and no comments.

================ ======== ===================================================================
File             Width    Lines
================ ======== ===================================================================
``config.hex``   40 bits  seven: N, ``INDEX_BASE``, ``VERTEX_BASE``, tile count T, pixel count
                          P, triangle count (even), vertex count
``index.hex``    64 bits  one a triangle, triangle 0 first
``vertex.hex``   128 bits four a vertex, one a 16-byte beat, vertex 0 beat 0 first
``tiles.hex``    64 bits  257 a tile: the tile position, then the 256 quads in quad order
``expected.hex`` 448 bits P, one a pixel
================ ======== ===================================================================

Index memory: line ``id`` of ``index.hex`` is the 8 bytes at ``INDEX_BASE + 8*id``, with v0 in
bits 15:0, v1 in 31:16, v2 in 47:32 and zero in 63:48. Triangles that a case does not use are
zero.

Vertex memory: line ``L`` of ``vertex.hex`` is the 16 bytes at ``VERTEX_BASE + 16*L``. Word j of
vertex v (x, y, 1/w, a0 to a11, then an unused zero word) is in bits 32*(j%4)+31 to 32*(j%4) of
line 4*v + j/4. x and y are signed fixed point with eight fraction bits, sign-extended to 32
bits. Scalars at or above N are present in the file but are never fetched.

Tiles: the first line of a tile holds ``rast_tile_x`` in bits 9:0 and ``rast_tile_y`` in bits
25:16. The next 256 lines are the ``rast_quad`` values of transfers 0 to 255.

Expected pixels:

============ =====================================
Bits         Field
============ =====================================
447:432      pixel row Y
431:416      pixel column X
415:400      triangle ID
399:384      LOD
32k+31:32k   scalar k, for k = 0 to 11
============ =====================================

Beat k of a pixel on ``out_data`` is bits 447:384 of its line followed by bits 128k+127 to 128k,
and a pixel takes ceil(N/4) beats. Within a quad the groups and, within a group, the pixels
leave in the order of ``expected.hex``. The order of quads is free, so compare pixel by pixel
and look each one up by its position (X, Y). Every position appears at most once in a case.

Cases
-----

The generator ``model/gen_cases.py`` builds each case from a fixed seed, rasterizes its
triangles (a sample belongs to the last triangle in draw order whose edge functions include its
centre), writes the files, and reads them back through ``check_case``. It also checks the
property that each case is built for, for example that ``small`` has a quad with four groups.

============ == ===== ====== =============== =============== ====================================
Case         N  Tiles Pixels ``INDEX_BASE``  ``VERTEX_BASE`` Purpose
============ == ===== ====== =============== =============== ====================================
workload     4  6     6144   0x00_0010_0000  0x00_0020_0000  throughput
attr1        1  2     1965   0x00_0000_0000  0x00_0001_0000  N = 1
attr3        3  2     1848   0x01_2345_6780  0x01_0000_0000  N = 3
attr12       12 2     1228   0xFF_FFFF_0000  0xFF_FFF0_0000  N = 12
fills        1  1     64     0x00_0300_0000  0x00_0310_0000  back-to-back fills
small        4  3     3072   0x00_0400_0000  0x00_0500_0000  collisions and special values
frame_a      4  1     993    0x00_1000_0000  0x00_2000_0000  configuration change
frame_b      7  1     930    0x80_0000_1230  0xC0_0004_0040  configuration change
rewrite_a    5  1     985    0x00_0600_0000  0x00_0700_0000  memory rewrite
rewrite_b    5  1     985    0x00_0600_0000  0x00_0700_0000  memory rewrite
pinned       4  1     1024   0x00_0800_0000  0x00_0900_0000  every vertex slot pinned
============ == ===== ====== =============== =============== ====================================

``workload`` is the throughput run that gives ``cycles_per_pixel``. Six tiles, (10,5) to (12,6),
are covered by four large perspective triangles, so 1478 of the 1536 quads hold one group. 1/w
falls from about 0.95 to 0.3 towards the top, and u and v follow the texel density, so the LOD
varies from about 0.6 to 2.7.

``attr1``, ``attr3`` and ``attr12`` cover the three burst lengths and pixel lengths at N = 1, 3
and 12 with large triangles under medium ones and some quads uncovered. ``attr1`` sits at tiles
(0,0) and (1,0) with vertices at negative coordinates. ``attr12`` sits at the last two tiles of
the screen, where X and Y reach 32767, with both bases near the top of the 40-bit space.

``fills`` is the run that gives ``issues_per_cycle``. Quads 0 to 15 of tile (4,9) are each fully
covered by triangle k, with vertices A and B shared by all sixteen and C_k of its own. Every
other quad is uncovered. To make the 16 entries wait on 16 distinct slots, return the bursts of
A and B first and hold those of C_0 to C_15.

``small`` has three tiles of a mesh with 4-pixel cells and triangle IDs from 0 to 2049 in random
order. It contains quads with up to four groups, IDs that share id[7:0] within a tile and within
one quad, and more than 64 distinct vertices in each tile, so vertex slots are reused. It also
contains a zero-area triangle, a vertex with 1/w = 0, infinite, NaN, denormal, huge and tiny
scalars, a quad given to a far-away triangle so that products overflow, and triangles whose
scalars all underflow to zero.

``frame_a`` and ``frame_b`` are two frames at the same tile with different N and bases, for a
configuration change between frames. Their buffers do not overlap, so you can load both at
once.

``rewrite_a`` and ``rewrite_b`` share the configuration, the bases and the tile. ``rewrite_b``
moves four vertices and points four triangles at other vertices in the same buffers, so 631 of
the 985 pixels change. Run ``rewrite_b`` after ``rewrite_a`` with memory rewritten and
``CONTROL.INVALIDATE`` written, as the interface prescribes.

``pinned`` is tile (6,12) with a thin triangle for each sample, which reaches across its quad
from one quad edge to the other. Three vertices lie about each pixel row on every quad edge, so
a quad has four groups and twelve vertices, and shares six of them with each neighbour in its
row. Ten quads in a row use more vertices than the 64 slots hold. The triangle of sample s of
quad q has ID 4q + s, so the two triangles of an index pair lie in one quad.

The pixel counts above add up to 19,238 pixels in 21 tiles.

To regenerate the cases, run ``make cases``. To confirm that the committed cases match the
generator, run ``make cases-check``, which also runs the model's self-test.

Protocol models
---------------

The two Murphi models of the vertex fill protocol were checked before the front end's RTL and
fix the timing of the fill event and its bypasses. Run them with ``make model``. They run
outside CI, because they need the ``rumur`` package and take about two and a half minutes. The
bench tests that follow from them are listed in the document Vertex fill protocol models, section
Bench tests from the models.

Formal proof
------------

The reorder buffer wakes an entry from a clear bit, its mask reduced a cycle early against the
decoded slot that ``fill_mask`` registers next (see the specification, section Reorder loop).
``tests/formal/reorder_clear.sby`` proves by induction, for every input sequence, that from the
second cycle on each entry's clear bit equals ``(mask & ~fill_mask) == 0``, the condition that
the loop woke the entry on before the change. Its task ``bad`` gives the buffer the decoded slot
without the register and must fail. ``make formal`` runs both in a few seconds, and CI runs it.

Testbench runs
--------------

The testbench ``tb/aiu_tb.sv`` drives the ports from the cases, checks every output beat
against ``expected.hex`` and fails on any protocol error at the ports. ``design.json`` lists its
runs, which together take about 25 s under Verilator. A run's ``+test=`` can name several
tests, separated by commas, which then run one after another in one simulation:

.. list-table::
   :header-rows: 1
   :widths: 18 66 16

   * - Run
     - What it does
     - Review rows
   * - ``workload``
     - case workload at N = 4, output never stalled; prints ``FIGURE cycles_per_pixel`` over the window the specification gives
     - R2 (figure)
   * - ``fills``
     - holds the 16 single-use vertex reads, then returns them on consecutive cycles; prints ``FIGURE issues_per_cycle``; an error on a shared vertex, and fixed memory latencies 0 to 40
     - R2, R7
   * - ``lanes``
     - cases attr1, attr3, workload and attr12 in turn; prints the median cycles a fully covered quad against
       max(8, 3*ceil(4N/LANES)), with ``LANES`` read from the default in ``rtl/aiu.sv``, and fails where it is
       over, except for the N values that the run lists as misses with their cause; a listed N that meets its
       bound fails too
     - R1
   * - ``core_reset``
     - core reset in mid-tile with the rasterizer still sending, in mid-pixel and with reads outstanding; a transfer in the first cycle after the reset; the programmed configuration stays in force; a core reset with ``scan_mode`` high, which bypasses the synchronizer
     - R5, S1, S4
   * - ``reg_reset``
     - register reset in mid-traffic and at each phase of a configuration transfer; the core's configuration is wholly old or wholly new; a register reset with ``scan_mode`` high during a read
     - R6, S4
   * - ``config``
     - frame_a, then frame_b with another N and both bases; IDLE and CONFIG_WAITING around the writes; a write made while tiles are in flight waits until idle
     - R3, S2
   * - ``errors``
     - SLVERR and DECERR on vertex and index reads; sticky status bits; later lookups read memory again
     - R8
   * - ``random`` (seeds 1 and 2)
     - case small with random latency, arready, interleaving across IDs, output stalls and rasterizer gaps; small again with every vertex read held until the reorder buffer is full, and twice at vertex latencies of 600 to 1,200 cycles; case pinned at vertex latencies of 1 to 48 cycles, so every slot is pinned, a shared slot by two quads, while new vertices wait for a slot; then two tiles built in the testbench at N from 1 to 12 whose 1/w and scalars give infinite sums, NaN and signed zeros, checked against the arithmetic rules of the specification
     - R7
   * - ``invalidate``
     - rewrite_a, memory rewritten in place, INVALIDATE, rewrite_b
     - S3
   * - ``registers``
     - register map, reset values, saturation, unaligned bases, unmapped addresses, counter saturation
     - R4
   * - ``index_refill``, ``config_in_tile``, ``config_in_gather``
     - index_refill: a pair filled OKAY, then a triangle of the same id[7:0] and another tag whose pair read fails (SLVERR, then DECERR after INVALIDATE), then that triangle again, which must read its pair again and give exact pixels. config_in_tile: fourteen passes of three workload tiles with ATTR_COUNT written at transfers 16 to 253 of a tile, with random gaps or the valid patterns 1100, 110, 100, 1000 and 0010, and offers that are held or fall while they wait; no tile may stop short of 256 transfers, every pixel is exact, and the first tile after the copy reaches the core (at most 12 ``clk_reg`` cycles after ``reg_ack``) starts after the last pixel of the tiles before it has left. ``+pattern``, ``+first_point``, ``+point_step``, ``+passes``, ``+write_tile`` and ``+held`` replace the passes with a sweep. config_in_gather: frame_b's configuration written during case pinned, once with the output held until the gather waits for a pinned slot and then at transfers 1, 6 and 40 while the first quads are looked up; IDLE stays 0 with CONFIG_WAITING 1, every pinned pixel keeps N = 4, and frame_b then runs exact with the pinned buffers closed
     - R3, R8, S2

Coverage
--------

The sign-off command measures line and branch coverage over all runs together against a bar of
90% of each, and CI runs it. A run of ``signoff run --only lock,design,bench,mutants,coverage``
on the bench above gave 100% of 1,296 lines and 100% of 604 branches, with the four exclusions
in ``signoff/coverage.toml``, each of which gives its reason. Before the special-value and
``scan_mode`` phases were added, the bench reached 99.6% of lines and 98.2% of branches.
