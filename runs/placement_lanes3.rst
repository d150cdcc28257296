Placement at three lanes
========================

These two runs placed the design after ``LANES`` became 3 (``lanes.rst``), with ``make place
LANES=3`` on six and eight threads. The settings are those of ``placement.rst``: slow corner,
parasitics estimated from placement, ideal clocks, 5% OCV, 10% on the SRAMs, 38 ps of setup
uncertainty, ``repair_design`` and no timing repair.

First run, commit 8d977cf
-------------------------

Synthesis gave 120,898 cells. Twelve endpoints failed, all in one path group:

.. code-block:: text

   wns -104.3 ps
   tns -706.0 ps
   start_unit                   end_unit                     endpoints  worst_ps
   u_front.u_fetch              u_front.u_reader                    12    -104.3

The path started at the fetch unit's vertex SRAM write, which the vertex reader must avoid. The
reader decided from it whether to read in this cycle, whether that read was the quad's last, and
from that whether to pop the issue queue, and the pop loaded the 16-bit entry select. The axi_arready
paths that failed at LANES = 2 passed in this run with 0.9 ps to spare. The cause of that change
was not investigated.

Fix
---

The reader now pops the issue queue only while it holds no quad (commit 48a220e). It loses one
cycle between quads, which the back end's 18 or more cycles a group hide, and the bench figures
did not move (``cycles_per_pixel`` 5.437, ``issues_per_cycle`` 1.0).

Second run, commit 48a220e
--------------------------

.. code-block:: text

   wns 81.8 ps
   tns 0.0 ps
    slack_ps  start_unit                   end_unit                     endpoint
        81.8  port axi_arready             u_front.u_fetch              u_front.u_fetch.send[3]$_SDFFE_PP0P_/D
       102.6  u_control                    u_back.u_output              u_back.u_output.triangle[5]$_DFFE_PP_/D

=======================================  ===================  ===================
Figure                                   commit 8d977cf       commit 48a220e
=======================================  ===================  ===================
Synthesized cells                        120,898              121,204
SLVT share                               not recorded         12.9%
Core                                     252.1 x 157.7 um     252.8 x 157.7 um
Placed cells (with taps and buffers)     not recorded         123,081
Placed area                              not recorded         24,619 um2, 62%
Worst setup slack, clk_core              -104.3 ps            +81.8 ps
Total negative slack                     -706.0 ps            0
Trial global route overflow              0 (25.1% used)       0 (24.9% used)
=======================================  ===================  ===================

The reorder loop (fill event, mask clear, oldest-ready select, issue-queue write) is not among
the 20 worst paths of either run, so it closes in one cycle with more than 137 ps to spare and no
exception. The picture ``placed.png`` is this run's placed layout: the tile SRAMs on the west
edge with the rasterizer pins between them, the index SRAM on the south edge, the vertex SRAMs on
the north edge facing across their shared channel, and the hatched half-density channels at each
pin edge.

Third run, commit b33f1b0
-------------------------

This run repeated the second on a clean clone after the M5 power straps went to a 1.35 um pitch
(``power_grid.rst``). Synthesis, placement and timing came out the same (121,204 cells, WNS
+81.8 ps, TNS 0), and the placement estimate of the static drop fell:

.. code-block:: text

   Worstcase IR drop: 1.68e-02 V
   Percentage drop  : 2.66 %      (VDD)
   Worstcase IR drop: 1.60e-02 V
   Percentage drop  : 2.54 %      (VSS)
   Total          4852434       1280761           26.39%             0 /  0 /  0

The trial global route found no overflow with 26.4% of the tracks used. ``placed.png`` is this
run's placed layout.

Not checked
-----------

Hold, the clock tree, the fast corner and routing were not run. The placement estimate of the
static drop in ``place.log`` read 4.46% on VDD in the second run and 2.66% in the third, with a
uniform input activity of 0.2, above the specification's 2% (``power_grid.rst`` follows it).
