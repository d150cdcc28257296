First floorplan from synthesis
==============================

This run derived the outline from the synthesized netlist of commit ``8d977cf`` (LANES = 3, the
RTL's default) and placed the SRAMs, channels, pins and taps with ``make floorplan``. It replaces
the first estimate of 186 x 116 um, which assumed 50,000 cells.

Outline
-------

The core holds the synthesized cells and macros at the specification's 56% starting
utilization, 1.6 times as wide as tall. Its height is a whole multiple of 2.16 um, the smallest
length that is a whole number of rows (0.27 um) and of M4 tracks (0.048 um), so that the SRAMs on
the north edge keep their pins on track. The width is rounded to whole sites (0.054 um).

.. code-block:: text

   (17,087 um2 cells + 5,219 um2 macros) / 0.56 = 39,832 um2
   height = sqrt(39,832 / 1.6) = 157.78 um, rounded to 73 x 2.16 = 157.68 um
   width  = 39,832 / 157.68 = 252.61 um, rounded to 4,678 x 0.054 = 252.612 um
   ratio  = 252.612 / 157.68 = 1.602

The die adds a margin of 2.16 um on every side, 256.932 x 162.0 um, so that the rails on the
core's edge keep their vias. The lines of the log:

.. code-block:: text

   outline: (17087 um2 cells in 120893 instances + 5219 um2 macros) / 0.56 = 39832 um2, 252.612 x 157.680 um
   [INFO IFP-0101] Core BBox: (  2.160  2.160 ) ( 254.772 159.840 ) um
   [INFO IFP-0104] Effective utilization:                0.560

SRAMs and channels
------------------

Every fakeram pin is on the macro's west edge in R0, so MY turns the pin edge east.

=============  ======  ===============  ===============  ========  ============
SRAM           Orient  x (um)           y (um)           Pin edge  Core edges
=============  ======  ===============  ===============  ========  ============
``u_tile0``    MY      2.16 - 18.88     2.16 - 44.16     east      west, south
``u_tile1``    MY      2.16 - 18.88     117.84 - 159.84  east      west, north
``u_index``    MY      43.88 - 60.60    2.16 - 44.16     east      south
``u_vertex0``  MY      133.27 - 166.52  113.04 - 159.84  east      north
``u_vertex1``  R0      196.52 - 229.77  113.04 - 159.84  west      north
=============  ======  ===============  ===============  ========  ============

Each pin edge has a channel at 50% placement density: 25 um east of each 256x64 SRAM and the
30 um shared channel between the vertex SRAMs. ``u_vertex1`` ends 25 um from the east edge, to
leave room for the output registers (since commit 5ddec42 it takes the north-east corner
instead; ``back_end.rst``, twenty-first run). The gap between the tile SRAMs, which holds the 87
rasterizer pins, is 73.68 um, against the 32 um first estimated, because the core is taller.

Pins, taps and scan
-------------------

The 575 pins were placed by interface: ``rast_*`` on M4 in the west gap, ``out_*`` on M4 on the
east edge, the AXI read data on M5 at the mouth of the vertex channel and the AXI address on M5
west of ``u_vertex0``, and ``clk_*``, ``rst_*``, ``scan_*`` and ``reg_*`` on M5 on the south
edge. The tap cells stand 30 um apart (1,744 taps, 2,218 end caps). After the floorplan, 24,546
flip-flops were swapped to SDFH. The six flip-flops of the reset synchronizers stay plain.

The floorplan check (``make check-floorplan``) on the placed database printed ``72 passed, 0
failed``, and ``make check-floorplan-fault`` saw it fail on a mirrored ``u_vertex1``:

.. code-block:: text

   FAIL u_vertex1 orientation R0                       MY
   FAIL u_vertex1 pin edge faces west                  east
   FAIL vertex channel 30.0 um                         -3.25 um
   FAIL u_vertex1 channel                              no blockage on its west edge
   68 passed, 4 failed

Note that the detailed placer takes a partial blockage as a full one, and legalization then fails
in the channels. The flow therefore turns the channels soft once the global placer has spread the
cells at half density.
