Clock trees and scan order
==========================

The flow of commit 15b3a21 builds the clock trees on the placed database (RTL of commit
48a220e), repairs setup at both corners and then hold with the test inputs free. The trees
use BUFx12f (LVT) buffers, estimated on M5. The builder splits ``clk_core`` into a tree for the
302 clock gates, each with a subtree below it, and one for the 10,702 ungated flops, and
balances the two with chains of delay buffers at their roots. The five SRAM clock pins are taken
off the clock before the tree is built and each is connected to the nearest leaf of the ungated
tree, 16 to 104 um away.

Skew and hold
-------------

At the slow corner with estimated parasitics, the flops' clock arrivals spread from about 350 to
450 ps, with the SRAMs at 300 to 350 ps. Most of the spread lies between the clock gates'
subtrees and the ungated tree, for example:

.. code-block:: text

   u_front.u_index_cache.g_queue[1].entry[63]/CLK   337.7 ps  (gated subtree)
   u_front.u_gather.write_quad_address[2]/CLK       443.4 ps  (ungated tree)
   hold slack of the shift path between them         -35.1 ps  after repair

The first run stitched each chain by location alone, so neighbours on a chain often sat on
different branches, and 4,772 of the hold-violating endpoints before repair were scan inputs
(SI) against 893 functional ones. Hold repair inserted 15,912 buffers and stopped at -32.8 ps
(RSZ-0064). The chains were then ordered by clock net first and by location within each net,
which leaves the chain lengths unchanged (3,468 to 3,470 flops on ``clk_core``, 270 on
``clk_reg``).

.. list-table::
   :header-rows: 1

   * - After the tree
     - Chains by location
     - Chains by clock net, then location
   * - Hold-violating endpoints before repair
     - 15,282 (WNS -70.7 ps, TNS -74.2 ns)
     - 6,974 (WNS -81.8 ps, TNS -22.4 ns)
   * - Hold buffers
     - 15,912
     - 8,996
   * - Worst hold slack after repair
     - -32.8 ps
     - +8.7 ps
   * - Worst setup slack after repair
     - +34.7 ps
     - +29.7 ps
   * - Cell area growth in hold repair
     - 4.6%
     - 2.6% (25,953 um2 after the tree, 65%)

Two other changes came from the first attempts. Hold repair with ``scan_en`` free also repaired
the paths of ``scan_en`` itself against the other clock's input delay (-186 ps at 18,284
endpoints), although the port is constant in both sign-off modes, so its own paths are now left
out of the repair session. The tree builder's dummy loads stopped it with CTS-0118 on an SLVT
inverter, so they are turned off. The builder's ``-balance_levels`` gave the same tree to the
picosecond and is not used.

Not checked here: the tree's skew and the port registers' arrival against the mean, which the
sign-off command's clocks check judges on the routed design.
