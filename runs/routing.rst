Global and detailed routing
===========================

The flow of commit 09c172a routed the database of ``clock_tree.rst`` (RTL of commit 48a220e)
on eight threads. Global routing, repair on its parasitics and filling took 24 minutes.

Global routing
--------------

With a layer adjustment of 0.30 on M2 to M7, the router needed 14 extra iterations to clear
its first overflow and then left none:

.. code-block:: text

   Total          4535144       1499731           33.07%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1112458 um

Repair on the global routes fixed 11 setup endpoints by sizing and 1,223 hold endpoints with
1,523 buffers, which brought the design to 136,293 cells (25,953 to 26,073 um2 of cells, 65%).
After the incremental reroute, setup missed at the slow corner and hold by a little:

.. code-block:: text

   worst slack max -68.98
   worst slack min -16.99
   tns max -155.67

   u_front.u_reader.read_select[3]/CLK         454.5 ps  (clkbuf_leaf_30_clk_core_regs)
   u_vertex1.u_macro/clk                       312.8 ps  (clkbuf_leaf_26_clk_core, 48.7 um away,
                                                          141 ps slew at the pin)
   u_vertex1.u_macro/addr_in[5]  required 1474.84  arrival 1543.82  slack -68.98

The cause is in the tree stage. Each SRAM was hung on the nearest leaf of ``clk_core`` itself,
but the builder names two trees under that clock: the leaves of ``clk_core`` clock the 302
clock gates, and those of ``clk_core_regs`` the 10,702 ungated flops. The gate tree ends about
140 ps earlier, so the SRAMs are clocked ahead of the flops that drive their address and data,
and the one leaf within reach lies up to 104 um away. The next run hangs each SRAM on the
nearest leaf of the register tree, ``clk_core_regs``, which is denser and matches the flops.

Detailed routing
----------------

Filler placement first failed with DPL-0050 (no fillers for RVTN), because only LVT fillers
were offered. Every Vt's fillers are offered now, and 148,465 fillers and decaps were placed
ahead of detailed routing so that the router sees the decaps' M1 shapes. The router then
stopped at once on its deprecated ``-bottom_routing_layer`` option (DRT-0509), which
``set_routing_layers`` replaced.

The detailed router used up to 46 GB on eight threads in its first iteration, against the
machine's 47 GB, so 24 GB of swap were added while it ran. Its first iteration took 70 minutes
and ended with 65,730 violations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 65730.
   [INFO DRT-0267] cpu time = 09:06:45, elapsed time = 01:10:35, memory = 45147.16 (MB), peak = 46208.40 (MB)

The run was stopped there, because its tree had the SRAM fault above and could not reach
sign-off. The 148,465 fillers and decaps ahead of routing add as many instances to the router's
regions. The next run places only plain fillers, which carry no metal, after routing, and gives
up the decaps.

Second run
----------

Commit c8b45f4 hangs each SRAM on the nearest leaf of the register tree and fills after routing,
and reruns every stage from the floorplan. The SRAMs now sit 5 to 17 um from their leaves, and
the setup miss at the SRAM address pins is gone:

.. list-table::
   :header-rows: 1

   * - Figure
     - SRAMs on the gate tree
     - SRAMs on the register tree
   * - Hold buffers after the tree
     - 8,996
     - 9,024
   * - Worst setup, hold after the tree (estimated)
     - +29.7 ps, +8.7 ps
     - +33.5 ps, +8.7 ps
   * - Hold buffers at global route
     - 1,523
     - 1,076
   * - Global route overflow, tracks used
     - 0, 33.07%
     - 0, 33.34%
   * - Cells at global route
     - 136,293
     - 135,896
   * - Worst setup at global route
     - -68.98 ps (``u_vertex1`` address)
     - -12.87 ps (clock gate enable in ``u_back.u_attributes``)
   * - Setup TNS at global route
     - -155.67 ps
     - -18.83 ps
   * - Worst hold at global route
     - -16.99 ps
     - -17.34 ps (scan input in ``u_front.u_reorder``)

The project's own checks on this globally routed database (commit f9d2fb4, parasitics estimated
from placement) gave:

.. code-block:: text

   PASS SLVT at most 25% of logic cells          11.46% (15580 of 135896)
   slow: PASS setup slack not negative           worst 211.7 ps    (reorder loop, 1110 endpoints)
         PASS hold slack not negative            worst 68.0 ps
   fast: PASS setup slack not negative           worst 671.4 ps
         PASS hold slack not negative            worst 29.4 ps
         PASS no exception applies to the loop   11 checked

The detailed route of this database started on 14 threads, with nothing else running. Without
the fillers its pin access took 3.5 GB instead of 15 GB, but the first iteration again ended
with about as many violations, so the fillers were not their cause:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 64339.
   [INFO DRT-0267] cpu time = 09:03:21, elapsed time = 00:40:50, memory = 45827.37 (MB), peak = 47678.47 (MB)

On 14 threads the router used the machine's whole memory and some swap. The run was still in its
later iterations when the session ended, so there is no routed database, GDS or routed timing
yet. The router writes its marker report only every fifth iteration, so the kinds and places of
the 64,339 violations were not seen. The next run writes the report after each iteration and
looks at them before it changes the layer adjustment or the density, and routes on eight
threads to stay within memory.

Third run: the kinds and places of the violations
-------------------------------------------------

Commit ea2a69c routed the same globally routed database on twelve threads and wrote the
router's marker report after every iteration. The router is deterministic: its first iteration
again ended with 64,339 violations (47 minutes). The second ended with 16,045 (61 minutes), and
the third stood at 12,482 at 80% when the run was stopped, because at about 50 minutes an
iteration it could not end within the session. The memory stayed at 46 to 47 GB with up to
8 GB in swap.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16045.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    348      0    105      0     20      0     17      0
   EOL                  0    674      0    247      0    230      0     14      0      7      0      3
   Metal Spacing      128    298      0   4939      0    429      0     71      0     28      0     12
   Recheck              9    794      0    674      0    102      0      1      0      0      0      0
   Short                0    460     14    988     14    434      1     17      0      9      0      2
   eolKeepOut           0   2997      0    777      0   1068      0     78      0     27      0      9

The report after the second iteration (``route_drc.rpt-1.rpt``) was read by
``flow/drc_markers.py``, which counts the markers by layer, kind and supply net and in squares
of 25 x 20 um:

- 4,571 of the 4,939 M3 spacing markers, and 811 of the 988 M3 shorts, are between a signal and
  ``VDD`` or ``VSS``. The supply's M3 shapes are the landing pads of the via stacks from the M2
  rails to the M5 straps: the grid has 46,261 of them on ``VDD`` and 46,462 on ``VSS``, one where
  each strap crosses a rail. With M5 straps every 1.35 um (four times the kit's density, chosen
  in ``power_grid.rst`` for the drop), each stack puts a pad 0.090 um wide on M3, across about
  three of its 0.036 um tracks, every 0.54 um along the strap, so that about a fifth of the M3
  tracks meet a supply pad every two rows. The same stacks put 48,715 and 48,916 pads on M4.
- The other large kinds are M2 end-of-line keep-outs (2,997) and M4 ones (855) between signals.
- The markers spread over the whole core, about 100 to 250 in each 25 x 20 um square, with one
  hot spot west of 50 um between 60 and 80 um (3,113 markers): the rasterizer pins between the
  two tile SRAMs.

In all, 6,745 of the 16,045 markers (42%) have a supply net as one side. The grid is to be
sized again against the drop that sign-off measures on the workload (the placement figure of
``power_grid.rst`` assumed 270 mW at the slow corner with a uniform activity), with fewer
M2-to-M5 stacks, and the design rerun from the power grid stage. That rerun costs the whole
flow after the floorplan, so it is left to the next pass.

Trial route for sign-off
------------------------

To give the sign-off command a routed, streamed database, the flow of commit 4a03397 routed the
same globally routed database with ``ROUTE_ITERATIONS=1`` (the router's ``-droute_end_iter 1``,
which runs iterations 0 and 1) on 14 threads and passed it to the final stage without the
routed ECO (``ECO=off``). Routing took 90 minutes (5,403 s with pin access and fill) and left
16,045 violations, the same as the second iteration of the third run:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16045.
   Total wire length = 891896 um.
   Total number of vias = 1584283.
   [INFO DPL-0001] Placed 461347 filler instances.
   stream: wrote build/aiu/final.gds, 178 cells, 0 errors

Timing of the final database with OpenROAD's extraction (``make timing``, one corner a
session) met setup with margin at both corners and missed hold at both, since the hold
buffers that the ECO would add are not in:

.. code-block:: text

   slow: worst slack max 215.03   worst slack min -28.92   tns min  -800.87
   fast: worst slack max 403.29   worst slack min -24.28   tns min -2301.94

The setup slack is 228 ps better than the -12.87 ps that global routing estimated; the hold
misses are data paths into ``u_back.u_attributes`` registers and the ``u_index`` address.
The reorder-loop report on the extracted parasitics (``make report-reorder-loop`` with the
final SPEF files) gave worst setup +173.5 ps (slow) and +653.6 ps (fast), worst hold +67.8 ps
and +29.3 ps, over the same 1,110 endpoints with no exception. The routed picture is
``routed.png``: the densest wiring, up to M7, is west of the core's middle, where the rasterizer
bus enters between the two tile SRAMs, the hot spot of the marker report.

Static drop at placement
------------------------

With the chains ordered by clock net, the placement estimate of the static drop (uniform
activity of 0.2, slow corner, 298 mW) rose to 3.29% on VDD and 3.08% on VSS, against 2.66% and
2.54% at commit b33f1b0. That estimate toggles the scan nets as often as the data nets, which
the workload will not. The drop is judged again by the sign-off command on the workload's
power.

Causes read from the trial route's sign-off
-------------------------------------------

- The gap between ``make timing`` (setup +215.0 ps at the slow corner) and sign-off (-30.9 ps)
  was the report, not the extraction: ``flow/timing.tcl`` extracted and wrote the SPEF but did not
  read it back, so the timer kept the placement estimates. Reading the same final database with
  that SPEF in a session of its own gave -30.95 ps on the same ``u_vertex1`` address path, as
  sign-off did. The report now reads its SPEF back.
- Synthesis leaves one ``TIELOx1`` and one ``TIEHIx1`` for the whole design, and the flow never
  split them: the TIELO net of the trial route reached 33 pins across the die (130 fF) and gave
  the worst slew misses of ``electrical`` (1.23 ns at a register input). The placement stage now
  gives each constant load a tie cell of its own (``repair_tie_fanout``: 33 TIELO and 3 TIEHI).
- The ICG ``SE`` pins that missed the slew limit (up to 0.38 ns) hang on ``scan_en`` buffers whose
  routed wires were longer than estimated; repair at global routing saw those nets only in shift
  mode. repair_design now runs with the test inputs free at global routing and again on the
  extracted wires in the routed ECO.
- The shift-mode hold miss of ``rst_core_n`` (-26.5 ps at SS) lies on a path that the functional
  SDC drops from hold, so repair never saw it; ``flow/reset_hold.tcl`` gives repair the shift
  mode's hold check on both reset inputs (the same session read -26.45 ps, and -5.12 ps on
  ``rst_reg_n``).
- The 13 clock pins over 60 ps of slew hang on one branch of the gated clock of
  ``u_back.u_attributes.g_scalar[8]``: the tree builder gave six registers that lie 50 um west of
  the rest of their group a branch of their own, driven from the group's east end
  (``clknet_3_2_0``, sinks from x 180 to 233 um, driver at 236 um). Not yet changed.

Fourth run: sparser stacks and layer adjustments
------------------------------------------------

Commits b6d2508 and ea89c01 rerun the flow from the power grid stage with the grid of
``power_grid.rst`` (M5 at 2.7 um, one cut a layer in each rail-to-M5 stack), one tie cell a
constant load, 25 ps of setup margin in repair, and global-routing adjustments of 0.55 on M2,
0.45 on M3, 0.30 on M4 and 0.20 on M5 to M7. Global routing, first at a flat 0.30 and then with
the new adjustments:

.. list-table::
   :header-rows: 1

   * - Layer
     - Demand at 0.30 on every layer
     - Demand with 0.55 / 0.45 / 0.30 / 0.20
   * - M2
     - 428,373 (53.8%)
     - 297,433 (62.3%)
   * - M3
     - 505,409 (43.4%)
     - 435,628 (49.9%)
   * - M4
     - 318,526 (37.5%)
     - 387,154 (45.6%)
   * - M5
     - 107,500 (12.9%)
     - 179,772 (19.2%)
   * - M6
     - 100,383 (17.4%)
     - 159,857 (23.5%)
   * - M7
     - 20,394 (3.5%)
     - 30,404 (4.5%)

Both had no overflow. After repair at global routing (879 hold buffers, 135,680 cells) the
estimates read worst setup +36.8 ps and worst hold -7.6 ps (a scan input in
``u_front.u_operands`` at the fast corner). The detailed router, on 14 threads:

.. code-block:: text

   iteration 0: 42,993 violations in 35 minutes (third run: 64,339 in 47)
   iteration 1:  7,456 violations in 44 minutes (third run: 16,045 in 61)

``flow/drc_markers.py`` on the report after the second iteration: 2,035 of the 7,456 markers
(27.3%, against 42%) have a supply net as one side, 1,840 of them M3 spacing; the rest are mostly
M2 end-of-line keep-outs (1,704). The hot spot west of 50 um between 40 and 80 um (the rasterizer
pins and the reorder buffer between the tile SRAMs) holds 1,738 of them.

The third iteration stood at 40% after 18 minutes, at about 45 minutes an iteration, with the
markers spread over the whole core; a route to zero could not end within the session, so the run
was stopped there. The same globally routed database was then routed as a trial route with
``ROUTE_ITERATIONS=1`` and ``ECO=off`` (``make signoff`` of commit ea89c01, 14 router threads).
The router repeated the first two iterations exactly (42,993 and 7,456 violations) and took
84 minutes, against 90 for the trial route of the third run:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 7456.
   Total wire length = 878114 um.
   Total number of vias = 1493406.
   [INFO DRT-0267] cpu time = 18:33:53, elapsed time = 01:24:01, memory = 44900.19 (MB), peak = 47806.78 (MB)
   [INFO DPL-0001] Placed 462070 filler instances.
   stream: wrote build/aiu/final.gds, 175 cells, 0 errors

Against the third run's trial route, the router's violations fell from 16,045 to 7,456, wire
length from 891,896 to 878,114 um and vias from 1,584,283 to 1,493,406.

Fifth run: the rebuild on a new machine, and the router's memory
----------------------------------------------------------------

The machine that held the build folder was replaced, so ``make signoff`` (``tests/run_signoff.sh``
of commit 2a89d31, flow of commit ea89c01, 64 router iterations, routed ECO on) was started on an
empty build folder. Synthesis (121,204 cells, 393 s) and every stage to global routing ran as
before, on eight threads:

.. code-block:: text

   flow: build/aiu/placed.odb took 460 s      wns 81.7 ps, tns 0.0 ps
   flow: build/aiu/tree.odb took 99 s
   flow: build/aiu/cts.odb took 443 s         9,024 hold buffers, worst slack max 33.52, min 8.69
   flow: build/aiu/grt.odb took 1035 s        0 overflow (33.15%), 1,147 hold buffers,
                                              135,947 cells, worst slack max 8.65, min -14.21

The same flow had given +36.8 ps and -7.6 ps with 135,680 cells in the fourth run. Here repair
at global routing ended at +34.4 ps of setup and +15.0 ps of hold, and the legalisation after it
(maximum displacement 7.3 um, 2% more wire length) took setup to +8.65 ps at a clock gate's
enable (``u_back.u_attributes.g_scalar[9].u_gate.u_icg/ENA``) and hold to -14.21 ps at a scan
input in ``u_front.u_reorder``. The cause of the difference between the two runs was not found.

The detailed router's first iteration repeated the fourth run's count closely (42,852
violations against 42,993) but took 53 minutes instead of 35. Under glibc's allocator the
router's resident memory only grew, to 45 GB at the end of the iteration, with a peak of
47.8 GB, and the second iteration then swapped: it stood at 30% after 34 minutes, on course for
about 110. The run was stopped there.

The router's own memory figure showed that most of it is held only while a batch of workers is
routed, and that glibc did not give it back. The route and ECO stages now run OpenROAD with
jemalloc preloaded (``ROUTE_ALLOCATOR`` in ``mk/flow.mk``). The route was then started again on
the same globally routed database:

.. list-table::
   :header-rows: 1

   * - First iteration, 14 threads
     - glibc
     - jemalloc
   * - Pin access
     - 6 min 55 s
     - 6 min 4 s
   * - Violations
     - 42,852
     - 42,852
   * - Time
     - 52 min 42 s
     - 63 min 29 s
   * - CPU time
     - 11 h 44 min
     - 14 h 15 min
   * - Peak memory
     - 47.8 GB, with swap
     - 39.9 GB, no swap

The result is the same, and the peak is 8 GB lower, so later iterations no longer swap, but the
router spends about a fifth more CPU time. A first try that kept glibc with four arenas
(``MALLOC_ARENA_MAX=4``) made pin access about four times slower and was stopped.

The second iteration under jemalloc ended with 7,624 violations (fourth run: 7,456) in 81
minutes, at a peak of 40.8 GB and no swap:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 7624.
   [INFO DRT-0267] cpu time = 18:19:53, elapsed time = 01:21:07, memory = 3939.95 (MB), peak = 40801.34 (MB)

``flow/drc_markers.py`` on its report: 2,082 markers (27.3%) have a supply net as one side, 1,882
of them M3 spacing, and 1,707 are M2 end-of-line keep-outs, as in the fourth run. The squares
from 0 to 50 um in x and 40 to 80 um in y hold 1,968 of them (996 in the square at x 25 to 50 um,
y 60 to 80 um), the hot spot where the rasterizer pins and the reorder buffer lie between the
tile SRAMs. The rest are spread over the core at about 50 to 150 a square.

The run was stopped after that iteration, at the end of the session. At these times an
iteration, iterations 0 to 2 alone (the router's full rip-up passes) take about three and a half
hours, so a route to zero with the ECO and the sign-off run after it does not fit in one
session on this machine.

Sixth run: narrow M3 patches and a screen over the reorder buffer
-----------------------------------------------------------------

Two causes were read from the fifth run's markers and its globally routed database:

- 1,852 of the 1,882 M3 spacing markers against a supply net were 13 nm wide, between a wire on
  the next track and the 0.028 um wide M3 patch that pdngen adds at every rail-to-M5 stack
  (``power_grid.rst``, Patches on M3).
- In the hot spot, the window from 2 to 52 um in x and 44 to 84 um in y, the cells (2,600 of
  them flip-flops of the reorder buffer) covered 64.4% of the area after global placement,
  67.0% after repair, 75.5% after the clock trees and hold repair (357 clock buffers, 853 hold
  buffers and 64 clock gates) and 76.5% after global routing, against about 62% over the core;
  in its 10 um squares north of ``u_tile0`` the cells covered 84% to 94%.

Commit 62beafb cuts the 40,635 M3 patches to the track's 0.018 um and puts a partial blockage
of 70% (soft after global placement, like the channels) over the reorder buffer, from the west
core edge to 36 um east of ``u_tile0`` and 40 um up from its halo. The flow ran again from the
floorplan on eight threads:

.. code-block:: text

   flow: build/aiu/power.odb took 206 s        (110 s before; the patches are cut in Tcl)
   flow: build/aiu/global.odb took 131 s
   flow: build/aiu/placed.odb took 585 s       wns 70.1 ps, tns 0.0 ps (fifth run: 81.7)
   flow: build/aiu/cts.odb took 602 s          8,989 hold buffers, worst slack max 36.13, min 11.26
   flow: build/aiu/grt.odb took 1234 s         0 overflow (32.89%), 702 hold buffers,
                                               135,482 cells, worst slack max 9.43, min -12.40

The window's cell area was 47.2% after global placement, 49.6% after repair, 57.6% after the
trees and 57.9% after global routing (76.5% before); its densest 10 um square north of
``u_tile0`` fell from 94% to 61%, and no square of the core rose above the 93% that the fifth run
already had east of ``u_index``.

The detailed router (ROUTE_ITERATIONS=1, 14 threads, jemalloc) against the fifth run on the same
machine:

.. list-table::
   :header-rows: 1

   * - 
     - Fifth run
     - Sixth run
   * - Violations at 30% of the first iteration
     - 8,572
     - 6,678
   * - Violations at 80% of the first iteration
     - 23,088
     - 18,465
   * - Violations after the first iteration
     - 42,852 in 63 min
     - 37,255 in 58 min
   * - Violations after the second iteration
     - 7,624 in 81 min
     - 4,806 in 82 min
   * - Markers with a supply net as one side
     - 2,082 (1,882 M3 spacing)
     - 164 (no M3 spacing)
   * - Markers from 0 to 50 um in x, 40 to 80 um in y
     - 1,968
     - 557
   * - Wire length, vias
     - not written (stopped)
     - 868,330 um, 1,476,411 vias

The CI test command ran on a clean clone beside the router, at the lowest priority, from the
middle of the first iteration to the end of the second. The router's peak was 40.4 GB. After the
second iteration ``flow/drc_markers.py`` counts:

.. code-block:: text

   4806 markers, 164 with a supply net (3.4%)
       1608  M2   Lef58EolKeepOut              signal
        741  M2   Recheck                      signal
        514  M3   Recheck                      signal
        342  M4   Lef58EolKeepOut              signal
        296  M2   Lef58SpacingEndOfLine        signal
        158  V3   Lef58CutSpacingTable         signal
        124  M2   Short                        signal

The M3 spacing markers against the supply are gone, and the hot spot holds 557 markers instead
of 1,968. What remains is spread over the core at about 30 to 180 a square of 25 x 20 um, mostly
M2 end-of-line keep-outs between signal wires, as in the earlier runs.

A comment changed in ``flow/floorplan.tcl`` after this run had built its floorplan, so the next
``make`` rebuilt the floorplan stage; its database came out byte for byte the same, so the stamps
of the power grid and every later stage still held and nothing after the floorplan ran again.

The routed ECO, first run on the design
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make eco`` (``flow/eco.tcl`` of commit 62beafb, ``ECO_ROUTE_ITERATIONS=0``, 14 threads) then ran
on this routed database. OpenROAD's extraction, read at both corners, and the repair:

.. code-block:: text

   worst slack max 27.60          (before repair)
   worst slack min -16.06
   [INFO RSZ-0034] Found 6 slew violations.
   [INFO RSZ-0038] Inserted 10 buffers in 6 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 32 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 34 hold buffers.
   worst slack max -2.43          (after repair, new cells not yet routed)
   worst slack min 5.36
   eco: 135482 cells locked during legalisation
   eco: 84 nets to route again

Its detailed router, in the same session as the extraction, went wrong at once:

.. code-block:: text

   Completing 30% with 1677686 violations.
   Completing 60% with 2699902 violations.
   elapsed time = 00:31:16

and was stopped. The same steps on the platform's example design (``gcd``, routed clean, 24 nets
unrouted after moving every fiftieth cell by four sites) gave 9 violations after the router's
first iteration; with ``extract_parasitics`` run first in the session the router gave 5,841
violations and stopped with a connectivity error (DRT-0206), and with extraction, moved cells and
the incremental global route it crashed. Commit 725680b therefore extracts in a session of its
own (``flow/extract.tcl``) and the ECO reads that SPEF. The corrected stage has not yet run on
the design. The hold repair also took setup to -2.43 ps, so the ECO's setup margin of 5 ps did
not hold through it.

The sign-off run of this database therefore had the ECO passed over (``ECO=off``), like the
trial routes before it.

The corrected ECO's scripts (``flow/extract.tcl`` and ``flow/eco.tcl`` of commit 725680b) were then
run by hand on the same routed database, into a scratch folder, on eight router threads beside
the sign-off run. The SPEF from the separate session gave the same slack as the extraction in
the session had (setup +27.60 ps, hold -16.06 ps before repair; -2.43 and +5.36 ps after it),
and the router's first iteration stood at 1,748 violations at 30%, where the route's own first
iteration had stood at 6,678 and the failed ECO at 1,677,686. With the sign-off run it filled the
machine's memory and pushed 8.5 GB to swap, so it was stopped there, after 26 minutes of routing.

Seventh run: the ECO stage finishes the route
---------------------------------------------

Commit 9ef7fea changed the ECO stage (``flow/eco.tcl``) in three ways and ran it (``make eco``, 14
router threads, jemalloc) on the sixth run's routed database (flow of commit 62beafb,
``ROUTE_ITERATIONS=1``, 4,806 violations):

- The route is finished in the ECO stage by the router's single-step passes
  (``detailed_route -single_step_dr``, then ``drt::step_dr``): one incremental pass, which keeps
  the wires in the database and routes the nets that have none, then passes that rip up and
  reroute only the regions with a violation, at costs that rise every seven passes, until none
  is left or ``ECO_ROUTE_STEPS`` (42) passes have run.
- The leaf buffers of clock nets whose register or clock-gate sinks see more than 50 ps of slew
  at the slow corner are moved to the middle of their sinks. The third sign-off run read 66.2 ps
  at the typical corner at ``g_scalar[9]``'s gated branch, where this extraction reads 70.2 ps at
  the slow corner.
- Slack is read again in the functional mode after repair.

The stage's log, read while it ran:

.. code-block:: text

   worst slack max 27.60                     (functional mode, before repair)
   worst slack min -16.06
   eco: 8 clock buffers moved to their sinks (slew 70.3, 70.2, 64.3, 62.1, 61.0, 58.6, 54.6 and 50.8 ps)
   [INFO RSZ-0034] Found 6 slew violations.       (10 buffers)
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 32 endpoints with hold violations.   (34 hold buffers)
   worst slack max 27.60                     (functional mode, after repair, before the reroute)
   worst slack min 5.36
   eco: 135474 cells locked during legalisation
   eco: 96 nets to route again
   pin access: 6 min 41 s
   eco: route pass 0 (incremental): 4952 violations, 4149 s     (peak 44.6 GB)
   eco: route pass 1: 308 violations, 7624 s
   eco: route pass 2: 34 violations, 9197 s
   eco: route pass 3: 5 violations, 10525 s

The setup slack of -2.43 ps that the sixth run's ECO read after repair was not the hold repair's
cost: it was read with the case analysis on ``scan_en`` and ``scan_mode`` taken off for repair,
and the paths behind it are the bounded crossings into ``u_control``'s counters
(``perf_issues[8]`` to ``[12]``) through the test clock paths. Read in the functional mode, with
both inputs held at 0 as the constraints hold them, setup stays at +27.60 ps after repair. The
worst hold endpoint before repair (-16.06 ps, ``u_gather.write_slot[3]`` into the reorder
buffer's ``g_entry[10].g_group[3].group_slot[3]``) has +978 ps of setup slack on the same path.

In this run each pass took at least about 20 minutes, with 4,952 markers (58 min) or with 34
(22 min), and from the route stage's two iterations to five violations took 2 h 55 min in the
ECO stage, after 2 h 27 min of the route stage. The eighth run, on the replaced machine, took
the same passes in less time and its short passes in 6 to 10 minutes.

The session ended during the fifth pass, and the machine was replaced with it: the databases,
the logs and the SPEF of this run are lost, so the figures above are those read from the log
while the run went on, and no sign-off run was made on this route. The eighth run rebuilds
every stage from an empty build folder on commit 9ef7fea's flow.

Eighth run: every stage again on the replaced machine
-----------------------------------------------------

The build folder was empty on the replaced machine, so ``make route`` and then ``make eco``
rebuilt every stage on commit 9ef7fea's flow (eight threads, 14 for the router), with the machine
otherwise idle but for the CI test command (``.ci/run`` on a clean clone, at the lowest priority,
during the ECO stage):

.. code-block:: text

   flow: build/aiu/synth.v took 441 s          121,204 cells
   flow: build/aiu/floorplan.odb took 36 s
   flow: build/aiu/power.odb took 174 s
   flow: build/aiu/global.odb took 91 s
   flow: build/aiu/placed.odb took 508 s       wns 70.1 ps, tns 0.0 ps
   flow: build/aiu/tree.odb took 107 s
   flow: build/aiu/cts.odb took 483 s          worst slack max 36.13, min 11.26
   flow: build/aiu/grt.odb took 1260 s         0 overflow (32.89%), 135,482 cells,
                                               worst slack max 9.43, min -12.40
   flow: build/aiu/routed.odb took 6369 s      37,255 violations after the first iteration
                                               (45 min 39 s), 4,806 after the second (51 min 51 s)

Every figure up to the routed database is the sixth run's (the placement, tree and repair are
deterministic at these thread counts); the router took 106 minutes where it took 140 beside the
CI test command in the sixth run. The ECO stage's extraction, clock buffer moves and repair gave
the seventh run's figures line for line (8 buffers moved, 10 slew and 34 hold buffers, setup
+27.60 ps and hold +5.36 ps in the functional mode, 96 nets to route again), and its passes:

.. code-block:: text

   pin access: 7 min 34 s
   eco: route pass 0 (incremental): 4952 violations, 3071 s      (42 min 26 s, peak 44.7 GB)
   eco: route pass 1 (offset 0, costs 8 32 8): 308 violations, 5403 s     (38 min 51 s)
   eco: route pass 2 (offset -1, costs 8 32 8): 34 violations, 6325 s
   eco: route pass 3 (offset -2, costs 8 32 8): 5 violations, 7368 s
   eco: route pass 4 (offset -3, costs 8 32 8): 2 violations, 7746 s
   eco: route pass 5 (offset -4, costs 8 32 8): 2 violations, 7746 s
   eco: route pass 6 (offset -5, costs 8 32 8): 0 violations, 8339 s
   eco: route finished after 6 passes with 0 violations, 8342 s
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   flow: build/aiu/eco.odb took 8883 s

The route is finished: no router violation and no antenna violation in ``build/aiu/eco.odb``,
2 h 28 min after the ECO stage started, whose route took 2 h 19 min of it. Within a pass the
router's progress lines show the time spent mostly where a batch of regions ends (at 30%, 60% and
100%), not spread over the regions with markers: pass 2 stood at 20% after 71 s and at 30% after
5 min 19 s.

The session reached its end soon after this stage: the final database, the GDS and a sign-off
run on this route were not made, so the routed picture in the README is still the sixth run's
trial route, and every row of ``signoff/pending`` still gives the third sign-off run's figures.

Ninth run: every stage again, and the final database
----------------------------------------------------

The build folder was empty again at the start of the next session, so ``make eco`` rebuilt every
stage on commit c3156cb (flow unchanged since commit 9ef7fea; eight threads, 14 for the router),
with the machine otherwise idle but for the CI test command (``.ci/run`` on a clean clone of
c3156cb, at the lowest priority, during synthesis and placement). This machine ran every stage
about 1.5 times faster than the one of the eighth run, and every figure came out the same:

.. code-block:: text

   flow: build/aiu/synth.v took 268 s          121,204 cells
   flow: build/aiu/floorplan.odb took 20 s
   flow: build/aiu/power.odb took 105 s
   flow: build/aiu/global.odb took 57 s
   flow: build/aiu/placed.odb took 438 s       wns 70.1 ps, tns 0.0 ps
   flow: build/aiu/tree.odb took 100 s
   flow: build/aiu/cts.odb took 489 s          worst slack max 36.13, min 11.26
   flow: build/aiu/grt.odb took 878 s          0 overflow (32.89%), 135,482 cells,
                                               worst slack max 9.43, min -12.40
   flow: build/aiu/routed.odb took 4408 s      37,255 violations after the first iteration
                                               (29 min 54 s), 4,806 after the second (37 min 52 s)
   flow: build/aiu/eco.odb took 5346 s

The ECO stage's extraction, clock buffer moves and repair gave the seventh and eighth runs'
figures line for line (setup +27.60 ps and hold -16.06 ps before repair, 8 clock buffers moved,
10 slew and 34 hold buffers, +27.60 and +5.36 ps after it in the functional mode, 96 nets to
route again), and its passes the same counts:

.. code-block:: text

   pin access: 3 min 21 s
   eco: route pass 0 (incremental): 4952 violations, 1872 s       (27 min 11 s, peak 44.6 GB)
   eco: route pass 1 (offset 0, costs 8 32 8): 308 violations, 3244 s    (22 min 51 s)
   eco: route pass 2 (offset -1, costs 8 32 8): 34 violations, 3827 s    (9 min 42 s)
   eco: route pass 3 (offset -2, costs 8 32 8): 5 violations, 4453 s     (10 min 26 s)
   eco: route pass 4 (offset -3, costs 8 32 8): 2 violations, 4676 s     (3 min 42 s)
   eco: route pass 5 (offset -4, costs 8 32 8): 2 violations, 4676 s
   eco: route pass 6 (offset -5, costs 8 32 8): 0 violations, 4993 s     (5 min 17 s)
   eco: route finished after 6 passes with 0 violations, 4995 s
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   [INFO DPL-0001] Placed 462230 filler instances.

The router's own figures show that passes 3 and 4 ran on about one thread (12 min 48 s and
3 min 43 s of CPU time in 10 min 26 s and 3 min 42 s): with a few dozen markers left, the
regions that hold them are routed one after the other, so the tail of the route does not gain
from more threads. From an empty build folder to the routed, filled ECO database took 3 h 22 min
on this machine.

``make signoff`` (``tests/run_signoff.sh``) then made the final database (13 s) and the GDS from it
(17 s; ``stream: wrote build/aiu/final.gds, 177 cells, 0 errors``) and started the sign-off run
and the project's own scripts on them (``signoff.rst``, fourth run). ``routed.png`` is this
database's layout.

Routed timing of the ninth run: two scan-input hold misses
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make timing`` on the final database (flow/timing.tcl of commit c3156cb, one corner a session,
OpenROAD's extraction read back) gave:

.. code-block:: text

   slow: worst slack max 27.09   worst slack min -26.19   tns min -47.82
   fast: worst slack max 297.52  worst slack min -1.70    tns min -1.70

The two endpoints under zero at the slow corner are the scan inputs of
``u_back.u_results.g_row[6].g_column[3].word[12]`` and ``word[24]``, fed from the port
``scan_in[6]`` through its input buffer (``input308``), the paths that the third sign-off run
had read at -16.7 ps. Their clock comes through the gate of ``g_row[6].g_column[3]`` at
442.7 ps, while the port's budget counts from the clock pin that the SDC's ``at_mean_arrival``
chose. That pin is chosen when the SDC is read. Both ``flow/timing.tcl`` and ``flow/eco.tcl``
read the SDC ahead of the SPEF, so the pin was chosen with no wires annotated, and on the
extracted wires it stood away from the mean. A scratch session on the same final database and
SPEF, with the SDC read once before and once after the SPEF:

.. code-block:: text

   SDC first:   reference u_back.u_barycentric.u_recip.candidate_6[2]/CLK       worst slack min -26.19
   SPEF first:  reference u_back.u_results.g_row[1].g_column[2].word[6]/CLK   worst slack min -16.46

With the SPEF first, the port budget counts from 371.1 ps instead of 361.4 ps, and the two
endpoints read -16.46 and -11.89 ps. In the ECO stage the pin chosen without wires gave these
paths more than the 5 ps margin, so its hold repair passed over them. ``flow/eco.tcl``,
``flow/timing.tcl`` and ``flow/views.tcl`` now read the SPEF ahead of the SDC. The stages before
routing still read the SDC ahead of their parasitic estimates; they are left as they are, since
the ECO stage repairs on the extracted wires.

The ECO stage with the SPEF read first, stopped
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The corrected ``flow/eco.tcl`` ran on a copy of the ninth run's build folder (the same
``routed.odb``; eight router threads, beside the fourth sign-off run). Its repair took in the
two scan-input endpoints:

.. code-block:: text

   worst slack max 27.60                     (functional mode, before repair)
   worst slack min -16.06
   eco: 8 clock buffers moved to their sinks
   [INFO RSZ-0034] Found 6 slew violations.       (10 buffers)
   [INFO RSZ-0046] Found 34 endpoints with hold violations.   (32 in the ninth run)
   [INFO RSZ-0032] Inserted 36 hold buffers.                  (34 in the ninth run)
   worst slack max 27.60                     (functional mode, after repair)
   worst slack min 5.36
   eco: 100 nets to route again                               (96 in the ninth run)

Its router's incremental pass stood at 1,827 violations at 40% when the memory of the machine,
shared with the sign-off run, ran short (under 4 GB of memory and swap left), and a scratch
watchdog script, run beside it to keep the sign-off run alive, stopped it after 17 minutes of
routing. The route with the corrected stage has therefore not been finished; the next
``make eco`` runs it from the ninth run's routed database.

Tenth run: the ECO stage with the SPEF first and a clock buffer for each SRAM on a slow leaf
--------------------------------------------------------------------------------------------

``make signoff`` on commit eddcaa3 reran the ECO stage alone on the ninth run's routed database
(every earlier stage's stamp matched; 14 router threads, the machine otherwise idle). Besides the
SPEF read ahead of the SDC (commit cccdb78), ``flow/eco.tcl`` now gives a macro's clock pin a
buffer of its own, of the leaf buffer's master and beside the pin, on a clock net whose sink slew
at the slow corner is over 50 ps, and moves the leaf buffer to the middle of the registers
alone. Two scratch sessions on the ninth run's routed database (slow corner, placement
estimates) compared that with a buffer for the leaf's 23 registers instead:

.. code-block:: text

                               register slew  SRAM slew  register arrival  SRAM arrival
   as routed                       54.9 ps     42.7 ps       504.9 ps        512.3 ps
   own buffer for the SRAM         26.7        24.6          496.1           531.5
   own buffer for the registers    22.0        33.4          530.8           505.6

The registers are ``u_front.u_fetch.read_data``, port registers of the AXI read data, which
sign-off holds within 5% of the period of the mean arrival; the SRAM's own buffer leaves them
where they were and delays the SRAM's clock instead. At the fast corner, it brought 7 of the
SRAM's inputs within 5 ps of their hold limit (none under 5 ps before), which hold repair takes
up. The stage's log:

.. code-block:: text

   worst slack max 27.60                              (functional mode, before repair)
   worst slack min -16.06
   eco: u_tile0.u_macro/clk given clkbuf_macro_0 at (18.9, 43.8)
   eco: u_vertex0.u_macro/clk given clkbuf_macro_1 at (166.7, 159.7)
   eco: u_vertex1.u_macro/clk given clkbuf_macro_2 at (196.8, 159.7)
   eco: 8 clock buffers moved to their sinks, 3 macro clock pins given a buffer
   [INFO RSZ-0034] Found 6 slew violations.            (10 buffers)
   [INFO RSZ-0046] Found 36 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 38 hold buffers.
   worst slack max 27.60                              (functional mode, after repair)
   worst slack min 5.36
   eco: 108 nets to route again
   pin access: 3 min 10 s
   eco: route pass 0 (incremental): 5026 violations, 1662 s     (23 min 51 s, peak 44.7 GB)
   eco: route pass 1 (offset 0, costs 8 32 8): 321 violations, 3257 s
   eco: route pass 2 (offset -1, costs 8 32 8): 20 violations, 3963 s
   eco: route pass 3 (offset -2, costs 8 32 8): 6 violations, 4536 s
   eco: route pass 4 (offset -3, costs 8 32 8): 6 violations, 4939 s
   eco: route pass 5 (offset -4, costs 8 32 8): 0 violations, 6668 s   (28 min 48 s)
   eco: route finished after 5 passes with 0 violations, 6670 s
   [INFO ANT-0002] Found 0 net violations.
   [INFO DPL-0001] Placed 462194 filler instances.
   flow: build/aiu/eco.odb took 6970 s

The final database (15 s) and the GDS (18 s) followed, and the sixth sign-off run read them
(``signoff.rst``). Routed timing (``make timing``, one corner a session, OpenROAD's extraction):

.. code-block:: text

   slow: worst slack max 26.84   worst slack min 9.60
   fast: worst slack max 313.49  worst slack min -1.69   tns min -4.77

   u_vertex0.u_macro/wd_in[137] (fakeram7_64x256)  322.52  320.83   -1.69 (VIOLATED)
   u_vertex0.u_macro/wd_in[168] (fakeram7_64x256)  317.08  315.85   -1.23 (VIOLATED)
   u_vertex0.u_macro/wd_in[225] (fakeram7_64x256)  322.52  321.37   -1.15 (VIOLATED)
   u_back.u_attributes.g_scalar[11].value[62]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  263.68  262.99  -0.70

The scan-input misses of the ninth run are gone. The four new ones are behind the new SRAM clock
buffer (and one scan input nearby): the stage repairs on the extraction of the database that it
starts from, so the nets of the buffers that it adds have no wires when it times them, and the
SRAM's clock arrival came out later on the routed wires than the repair assumed.

A last ECO on the ECO stage's database
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A new stage, ``flow/eco_final.tcl`` (procedures in ``flow/eco_route.tcl``), extracts the ECO
stage's routed database and repairs slew, setup and hold on it as the ECO stage does, without
the clock buffer moves; it unroutes the nets of the new and resized cells, and the signal nets
of the cells beside them in their row (within 1 um), then routes in the same passes. It is a
target of its own (``make eco-final``), not in the chain to the final database.

Its first form ran ``flow/eco.tcl`` a second time. Its repair gave 17 hold buffers (hold +5.00 ps
after it at the functional mode's worst), but its router stopped in the incremental pass with
DRT-1231 (``Pin u_front.u_reorder.mask\[822\]$_DFF_P_/SE does not have access point``), a cell
beside a new buffer. The script's retry reads the cell names from the error, and the error that
reaches Tcl holds only the code, so it found no cell and would have stopped the same way: it was
stopped. ``flow/eco_route.tcl`` keeps the router's output (``utl::teeStringBegin``) and reads the
pins from it, and unroutes the neighbours' nets ahead of the first attempt. ``flow/eco.tcl``
keeps its own older copy of the retry, since a change there reruns its 2-hour stage.

``make eco-final`` then ran the stage in this form (14 router threads). Its repair gave the same
17 hold buffers and +5.00 ps; with the neighbours it unrouted 177 nets (17 changed cells, 73 cells
beside them). The router stopped with DRT-1231 in each attempt, each time on a cell away from
the changed ones:

.. code-block:: text

   attempt 1: Pin u_front.u_reorder.mask\[822\]$_DFF_P_/SE does not have access point
              (after about 5 minutes of the incremental pass; 5 nets of that cell unrouted)
   attempt 2: Pin u_front.u_reorder.g_entry\[4\].g_group\[0\].group_slot\[6\]$_DFF_P_/D
              does not have access point (866 violations at 90% of the incremental pass,
              22 minutes, peak 44.5 GB)
   attempt 3: stopped at 20% of the incremental pass, to free the machine for CI

Unrouting the named cell's nets let the next attempt past that cell, but not past the next one,
and each attempt costs a whole incremental pass, so the stage is not in the chain to the final
database. Its cause (pin access lost on untouched cells after a reroute on a filled, finished
route) is not found.

Once the threshold-voltage swaps below had taken its place in the chain, commit ddf094d removed
this stage (``flow/eco_final.tcl``, ``make eco-final``) and its procedure file, and gave the ECO
stage the retry that reads the pins from the router's kept output in place of its own, which
read them from the error's text.

Hold repair by threshold-voltage swaps
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The kit's LVT, RVT and SLVT twins of a cell share one layout but for the implant, so swapping a
cell to its slower twin changes no pin and no wire. ``flow/eco_vt.tcl`` (``make eco-vt``, now
between the ECO stage and the final database) extracts the ECO stage's database, and on each
endpoint under 5 ps of hold walks the data path from the endpoint back and swaps the first cell
whose output keeps at least 60 ps of setup slack to its slower twin, then times again. On commit
dbc0d32, in ``make signoff``:

.. code-block:: text

   worst slack max 26.84                      (functional mode, before the swaps)
   worst slack min -1.69
   eco_vt: wire1072 BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_R (hold -1.69 ps at
           u_vertex0.u_macro/wd_in[137], setup 641.0 ps at its output)
   ...
   eco_vt: round 1, 17 endpoints under the margin, 17 cells swapped
   eco_vt: round 2, 3 endpoints under the margin, 3 cells swapped
   eco_vt: 20 cells swapped in all             (5 buffers and 15 flip-flops, LVT to RVT)

   after the swaps:
   hold:  u_back.u_attributes.g_scalar[11].value[94]$_DFF_P_/D   +5.00 ps (worst, clk_core)
   setup: u_back.u_attributes.g_scalar[9].u_gate.u_icg/ENA      +26.84 ps (worst, clk_core)

After ``replace_cell``, ``report_worst_slack -max`` read a stale -2,161.7 ps in a trial on the
same database without parasitics, where ``report_checks`` found no path under -100 ps, so the
stage reports its paths with ``report_checks``.

Eleventh run: ``make signoff`` from an empty build folder
---------------------------------------------------------

``make signoff`` of commit 33df5ec ran on a fresh clone of the repository whose ``build`` was an
empty folder (``SIGNOFF_ARGS=--record SIGNOFF_JOBS=8``, eight flow threads, fourteen router
threads). Its first hour ran beside the eighth sign-off run, and the route stage was held
stopped for about seven minutes while that run's routing check ended, to keep the two within
the machine's memory. The stages, as the flow printed them:

.. code-block:: text

   flow: build/aiu/synth.v took 287 s          121,204 cells
   flow: build/aiu/floorplan.odb took 27 s     252.828 x 157.680 um core
   flow: build/aiu/power.odb took 107 s
   flow: build/aiu/global.odb took 56 s        24,546 of 24,546 scan flip-flops stitched
   flow: build/aiu/placed.odb took 362 s       wns 70.1 ps
   flow: build/aiu/tree.odb took 76 s
   flow: build/aiu/cts.odb took 385 s
   flow: build/aiu/grt.odb took 709 s
   flow: build/aiu/routed.odb took 5416 s      37,255 violations after the first iteration,
                                               4,806 after the second
   flow: build/aiu/eco.odb took 7871 s         route passes: 5,026, 321, 20, 6, 6, 0 violations
   flow: build/aiu/eco_vt.odb took 174 s       20 cells swapped, setup +26.84 ps, hold -1.69 ps
                                               before the swaps
   flow: build/aiu/final.odb took 14 s
   flow: build/aiu/final.gds took 18 s

That is 4 h 18 min from an empty folder to the GDS. The synthesized netlist, the ECO stage's
database and the final database are the same to the byte as those of the tenth run and of the
swap stage on commit dbc0d32, which the seventh and eighth sign-off runs read (``cmp``); the two GDS
files hold the same 23,721,419 records, and differ only in the dates of the library's and the
cells' begin records (read by a scratch script that compared every record but those dates). The ECO stage's printed lines are the tenth
run's but for their times (7,459 s of routing against 6,670).
