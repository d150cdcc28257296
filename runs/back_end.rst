Back end with six groups in flight
==================================

The RTL change that lets six groups wait for the lanes (``lanes.rst``, section Groups in
flight) reopened the flow from synthesis. Each run below was made with ``make grt
FLOW_THREADS=8`` in a checkout of its commit with a build folder of its own, so the signed-off
database of the twelfth run stayed untouched.

Thirteenth run: the copy path
-----------------------------

On commit ``de41df4`` synthesis gave 139,450 cells (24,606 um2 with the macros) against
121,204 before, and the floorplan derived a core of 265.464 x 166.320 um at 56% (44,152 um2,
against 39,866 um2). Placement missed setup by 72.2 ps with ideal clocks, and global routing
by 66.75 ps, on one path only:

.. code-block:: text

   failing endpoints by unit
   start_unit                   end_unit                     endpoints  worst_ps
   u_back.u_barycentric         u_back.u_attributes               1249     -72.2

   Startpoint: u_back.u_barycentric.header_slot$_DFFE_PP_
   Endpoint: u_back.u_attributes.g_word[28].value[15]$_DFF_P_
       ... ten BUFx2/BUFx3 of fanout 10 in series ...
                                -66.75   slack (VIOLATED)

Synthesis had merged the copy's slot select with the barycentric unit's header slot, since both
take ``group_slot`` at acceptance, and the slot and scalar selects reach every bit of both
operand slots before the selected word fans out again to the 36 ring words.

Fourteenth run: a staged word
-----------------------------

Commit ``2b7ac17`` registers the selected word before the ring. Placement then missed by
25.3 ps on the path into that register (``u_back.u_attributes.staged_data[19]``), with the same
chains of buffers on the binary selects. Commit ``a31c09b`` replaced those with a 24-bit
one-hot select stepped with the copy, and the run was stopped during global routing.

Fifteenth run: the ring's read
------------------------------

On commit ``a31c09b`` the copy path closed, and placement missed by 112.6 ps on paths from the
configured N (``u_control.cfg_attr_count``) into the sequencer's start, which timing repair
after the trees mended (+34.93 ps). Global routing then missed setup by 92.86 ps on the ring's
read and hold by 95.99 ps at the fast corner:

.. code-block:: text

   Startpoint: u_back.u_sequencer.issue_word[1]$_DFFE_PP_
   Endpoint: u_back.g_lane[1].u_lane.next_scalar[8]$_DFF_P_
     10   62.12  228.61   73.62  892.61 v _160301_/Y (BUFx2_ASAP7_75t_SL)
      1    0.66  141.70  392.52 1285.13 ^ _160847_/Y (NAND2x1_ASAP7_75t_R)
                                -92.86   slack (VIOLATED)

The binary word number fans out to every node of a 36-way multiplexer of 96 bits, and the ring's
words are spread along the north edge: the BUFx2 above drives NAND gates from x = 116 um to
x = 246 um. Commit ``8c91941`` keeps the word one-hot in the sequencer (36 bits, rotated by 1,
2 or N), so that each select bit drives one AND gate a bit of its word.

The hold miss is on scan shift paths inside the operand store at the fast corner. The capturing
flop's leaf buffer of the gated tree ``u_front.u_operands.g_slot[1].g_vertex[2]`` sits at the end
of a 75.8 fF net and takes 175.8 ps, against 28.9 ps for the launching flop's leaf, so hold
repair before the final reroute saw far less skew than the final estimate. This was read from
a timing session on the database (``report_checks -path_delay min`` at the fast corner); the
cause of the long net was not traced further.

=========================  =================  =================  =================
Figure                     Thirteenth run     Fourteenth run     Fifteenth run
=========================  =================  =================  =================
Commit                     ``de41df4``        ``2b7ac17``        ``a31c09b``
Synthesized cells          139,450            140,356            137,155
Core (um)                  265.464 x 166.320  266.328 x 166.320  264.222 x 166.320
Placed WNS, ideal (ps)     -72.2              -25.3              -112.6
Placed TNS, ideal (ps)     -39,988.5          -257.0             -4,481.9
After the trees (ps)       +29.52 / +11.76    +35.74 / +0.78     +34.93 / +12.80
Global routing (ps)        -66.75 / -15.05    stopped            -92.86 / -95.99
Global routing TNS (ps)    -1,733.04          stopped            -2,557.20
Overflow                   0 (37.14% usage)   not reached        0 (38.30% usage)
Area at global routing     29,093 um2         not reached        29,001 um2
=========================  =================  =================  =================

Slack pairs are setup at the slow corner and hold at the fast corner on ``clk_core``.

Sixteenth run: one-hot reads
----------------------------

On commit ``8c91941`` synthesis gave 132,792 cells (24,290 um2 with the macros; 29,003 scan
flip-flops in the eight chains), and the floorplan derived a core of 265.518 x 164.160 um
(43,590 um2). Placement missed by 47.9 ps on the group header from the vertex reader into the
16-entry group queue, and the trees' repair mended it (+30.16 ps, hold +10.59 ps). Global
routing had no overflow (38.36% usage) and missed by 34.15 ps of setup and 60.41 ps of hold,
with a setup TNS of -331.97 ps:

.. code-block:: text

   u_front.u_issue_queue.entries[48]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1627.46 1661.61  -34.15 (VIOLATED)
   u_back.u_attributes.g_word[9].value[58]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  347.69  287.28  -60.41 (VIOLATED)
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The ring's read now meets timing. The setup miss is the reorder loop (``u_front.u_fetch.fill_mask``
into the issue queue), which the RTL change did not touch and which the final database of the
twelfth run met by 179.3 ps after extraction. Hold repair found 2,557 endpoints and left some,
mostly scan shift paths between the gated trees of the operand store and the attribute ring.
The run was not routed: its detailed route and ECO stage take about four hours, which did not
fit before the session's landing. ``placed_back_end.png`` is its placed layout.

Seventeenth run: the sixteenth again, on a new machine
------------------------------------------------------

The build folder did not survive the move to a new machine, so ``make signoff`` of commit
``edbd96e`` (the RTL of ``8c91941``) rebuilt every stage with ``FLOW_THREADS=8``: synthesis
5 min, floorplan, power grid and global placement 3.5 min, placement 7 min, trees 1.5 min,
repair after the trees 6 min and global routing 31 min. Every figure equalled the sixteenth
run's (132,792 cells, core 265.518 x 164.160 um, placed -47.9 ps, +30.16 / +10.59 ps after the
trees, -34.15 ps setup, -331.97 ps TNS and -60.41 ps hold at global routing, 38.36% usage,
28,798 um2); the floorplan counted 29,002 scan flip-flops. The run was stopped at the start of
detailed routing, since the RTL was then changed (eighteenth run).

The setup miss is the reorder loop (endpoint ``u_front.u_issue_queue.entries[48]``). Read on
the trees' database with placement estimates, before repair, its path from ``fill_mask[62]``
to ``entries[60]`` runs through 14 cells, four of them the OR tree that reduces a 64-bit mask
(``OR4``, ``OR5``, ``OR3``, ``OR4``), from an ``SDFHx1`` output with a slew of 136 ps. The
hold misses are scan shift paths at the fast corner between
two leaves of one gated tree of the operand store. A global route of the stored database in a
session of its own read -164.18 ps there:

.. code-block:: text

   clkbuf_leaf_16_u_front.u_operands.g_slot[1].g_vertex[0]...  245.6  (launching leaf)
   clkbuf_2_2_0_u_front.u_operands.g_slot[1].g_vertex[0]...     8 fanout, 71.0 fF
   clkbuf_leaf_15_u_front.u_operands.g_slot[1].g_vertex[0]...  193.3 ps, 413.7  (capturing leaf)
   u_front.u_operands.operand_attr[1461]$_DFF_P_/CLK           slew 214.6 ps
                                                                -164.18   slack (VIOLATED)

The tree builder gave the gated groups of the operand store, whose flops lie up to 190 um
apart, upper nets and leaves with wires of 80 to 191 um (86 clock nets over 60 um in
half-perimeter); at M5's 19 ohm/um such a wire alone takes about 100 ps.

Eighteenth run: the reorder loop from a register
------------------------------------------------

Commit ``9a693b0`` reduces each reorder entry's mask a cycle early, against the decoded slot
that ``fill_mask`` registers next, into one clear bit an entry, so the 64-bit reduction leaves
the loop (the specification, section Reorder loop; proved equal to the old wake condition by
``make formal``). The front-end unit test (51 passed, 0 failed), the bench (15 of 15 items,
same figures) and CI (11 passed, 0 failed; mutants 27 of 30 and 19 of 20, survivors 0, 5, 27
and 91 as before) pass on it. The run (``make grt FLOW_THREADS=6`` in a checkout of its own):

=============================  =====================  =====================
Figure                         Seventeenth run        Eighteenth run
=============================  =====================  =====================
Synthesized cells              132,792                132,606
Scan flip-flops                29,002                 29,018
Placed WNS, ideal (ps)         -47.9                  +68.5 (TNS 0)
After the trees (ps)           +30.16 / +10.59        +52.23 / -5.83
Setup after repair at grt      +26.71                 +35.18
Hold at grt before repair      -79.30                 -165.45
Global routing (ps)            -34.15 / -60.41        -181.09 / -160.36
Global routing TNS (ps)        -331.97                -3,775.94
Overflow                       0 (38.36%)             0 (39.56%)
Area at global routing         28,798 um2             28,934 um2
=============================  =====================  =====================

The loop closed: placement met timing everywhere, and setup repair at global routing ended at
+35.18 ps with two endpoints to mend. The final figures are read after hold repair and the
reroute of the nets that repair changed. Hold repair ended at -122.17 ps with 19 buffers
(RSZ-0064), and on the rerouted nets setup missed by 181.09 ps on a path that the repair round
had timed as met: ``u_back.u_sequencer.issue_word[5]`` drives 41.4 fF at a slew of 542 ps and
its ``BUFx2`` 62.6 fF at 376 ps. Both cells have the same master as after the trees and moved by
about 1 um, so the loads are those of the rerouted wires.

Nineteenth run: clock wires of at most 50 um
--------------------------------------------

The trees stage then buffered every clock wire longer than 50 um (``repair_clock_nets
-max_wire_length 50``): 66 buffers in 40 nets. After the trees the run read +55.49 / +10.13 ps,
and hold at global routing before repair -107.24 ps (-165.45). Repair ended at +28.51 ps of
setup and -44.49 ps of hold (43 buffers, RSZ-0064), and the final figures were -166.09 ps of
setup and -206.61 ps of hold (TNS -2,568.08 ps, 39.54% usage, 28,908 um2). The setup path is a
copy select, ``u_back.copy_select[19]``, through a ``BUFx2`` (``_148835_``) that drives
100.8 fF at a slew of 501 ps; the hold path a ring word behind its gated tree. A global route in
a session of its own showed the cause of the late leaves: a clock net of the operand store
from a buffer in the channel between ``u_vertex0`` and ``u_vertex1`` to two sinks on both sides
of ``u_vertex1`` carries 77.1 fF, for a route about 70 um long by its Steiner tree, and its
sink leaf took 264 ps. The wire limit counts the Steiner length and not the way around a macro.

Twentieth run: a second repair round at global routing
------------------------------------------------------

On the nineteenth run's trees, a trial ``flow/grt.tcl`` repaired a second time on the routes of
the first round (``repair_design``, setup repair without buffer removal, then hold repair that
keeps setup). The second round buffered 123 nets whose slew or load the first round's reroute
had broken (254 buffers), mended 44 setup endpoints to +25.19 ps and ended hold repair at
-42.21 ps (1,578 endpoints found, RSZ-0064). The final figures were +30.96 ps of setup (TNS 0)
and -68.26 ps of hold at FF (-35.30 ps at SS), all on scan shift paths into the attribute ring,
at 29,131 um2; the stage took 65 minutes against 35. The trial was not kept: the ECO stage
repairs the same way on extracted wires, and the stage's time counts against a full rebuild.

Twenty-first run: ``u_vertex1`` in the north-east corner
--------------------------------------------------------

Commit ``5ddec42`` places ``u_vertex1`` flush with the east edge (the strip east of it is
gone, the vertex channel stays 30 um wide) and keeps the output pins south of it; with the
50 um clock wires of commit ``2f8895c`` and the RTL of ``9a693b0``. The run (``make grt
FLOW_THREADS=8`` in a checkout of its own, synthesis taken from the eighteenth run) took 3 min
from the floorplan to global placement, 7 min to place, 6 min for the trees and their repair
and 16 min for global routing:

=============================  =====================  =====================
Figure                         Nineteenth run         Twenty-first run
=============================  =====================  =====================
Placed WNS, ideal (ps)         +68.5 (TNS 0)          +25.5 (TNS 0)
After the trees (ps)           +55.49 / +10.13        +21.81 / +10.76
Setup after repair at grt      +28.51                 +27.29 (12 endpoints)
Hold endpoints before repair   3,057 (-107.24 ps)     1,250
Hold after repair at grt       -44.49 (RSZ-0064)      +15.00 (1,265 buffers)
Global routing (ps)            -166.09 / -206.61      -39.11 / -10.01
Global routing TNS (ps)        -2,568.08              -41.53
Overflow                       0 (39.54%)             0 (36.52%)
Wire length                    1,425,536 um           1,319,090 um
Area at global routing         28,908 um2             28,677 um2
=============================  =====================  =====================

Hold repair now ends clean, and the final setup miss is two paths: the enable of the index
cache's clock gate ``u_front.u_index_cache.g_queue[0].u_gate`` from the reorder buffer's
``busy[0]`` (-39.11 ps; the gate's clock arrives 150 ps ahead of the launching flop's and the
gate wants 57 ps of setup), and one at -2.42 ps. Hold misses by 10.01 ps at FF on a scan shift
path into the attribute ring. ``placed_back_end.png`` is this run's placed layout. Its detailed
route (``make route ROUTE_THREADS=14``, the router's first two iterations, as the flow sets)
took 82 minutes at a peak of 45.7 GB and left 6,197 violations for the ECO stage to finish:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 47750.     (first iteration, 35 min)
   [INFO DRT-0199]   Number of violations = 6197.      (second iteration, 43 min)
   Total wire length = 1052371 um.

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    235      0     79      0     31      0      9      0
   EOL                  0    394      0     62      0    141      0      8      0      2      0      0
   Metal Spacing      139    147      0    178      0    175      0     47      0     23      0      5
   Recheck              9    770      0    542      0     56      0      0      0      0      0      0
   Short                0    183      4     47      2     57      2     10      0      7      0      0
   eolKeepOut           0   1965      0    243      0    573      0     45      0      7      0      0

The flow of the signed-off database left 37,255 and then 4,806 after the same two iterations
(68 to 106 minutes over its runs, ``routing.rst``); most of the rest here are M2 end-of-line
keep-outs, as there.

Twenty-second run: the twenty-first again, to the end
-----------------------------------------------------

The build folder did not survive the move to a new machine, so the twenty-first run's RTL and
flow (commit 5ddec42, synthesis to detailed routing unchanged since) were built again from an
empty build folder with ``make route`` (``FLOW_THREADS=8``, ``ROUTE_THREADS=14``), and ``make
signoff`` of commit 36af87a then ran the ECO stage, the threshold-voltage stage, the final
database, the GDS, the sign-off command and the project's own scripts. Every figure up to the
ECO stage's repair equals the twenty-first run's to the last digit: 132,606 synthesized cells,
29,018 scan flip-flops, placed WNS +25.5 ps (TNS 0), global routing -39.11 / -10.01 ps, and
47,750 and then 6,197 router violations after the route stage's two iterations, in 94 minutes
(5,651 s with pin access and fill, beside a CI run at the lowest priority for its first 34
minutes). Stage times from the empty folder: synthesis 284 s, floorplan 21 s, power grid 122 s,
global placement 71 s, placement 440 s, trees 85 s, repair after the trees 303 s, global routing
1,182 s.

The ECO stage (6,413 s) read the routed, extracted design at -37.81 ps of setup and -6.25 ps of
hold, moved four clock leaf buffers to their registers and gave the clock pins of ``u_tile0``,
``u_tile1``, ``u_vertex0`` and ``u_vertex1`` a buffer each, repaired to +8.17 / +5.33 ps on its
own estimates, with 20 pins still over the 320 ps slew limit on those estimates (worst 345.3 ps
at ``wire12397/A``), and routed the 309 changed nets. The twenty-first run's ECO stage had
read the same figures and was stopped in its second route pass (its first: 8,389 violations in
2,201 s); this time the route passes ran to the end:

.. code-block:: text

   eco: route pass 0 (incremental): 8389 violations, 2166 s
   eco: route pass 1 (offset 0, costs 8 32 8): 1779 violations, 4039 s
   eco: route pass 2 (offset -1, costs 8 32 8): 30 violations, 4824 s
   eco: route pass 3 (offset -2, costs 8 32 8): 3 violations, 5190 s
   eco: route pass 4 (offset -3, costs 8 32 8): 2 violations, 5337 s
   eco: route pass 5 (offset -4, costs 8 32 8): 2 violations, 5474 s
   eco: route pass 6 (offset -5, costs 8 32 8): 0 violations, 6008 s
   Total wire length = 1051925 um.       (router peak 47.8 GB)

The threshold-voltage stage (commits 95cbb63 to 36af87a, 356 s with its extraction) read the
ECO database's own extraction at +2.68 ps of setup and -24.29 ps of hold, with 12 pins over the
320 ps slew limit (worst 331.6 ps). It swapped 5 drivers to their faster twins, which left one
pin over (``_225602_/A1``, 321.0 ps, behind a BUFx2 that is already SLVT); no endpoint was under
its 2 ps setup margin; and 110 cells went to slower twins for hold in five rounds, which left 20
endpoints under the 5 ps margin, all of them write-data inputs of ``u_vertex0`` and
``u_vertex1``, the worst ``u_vertex0.u_macro/wd_in[172]`` at -13.23 ps at FF. Setup after the
stage is +2.96 ps on the reorder buffer's clear bits.

The cause of the SRAM hold misses was read off in scratch sessions on the databases of this run. On the path into ``wd_in[172]`` (launch ``u_front.u_fetch.read_data[44]``, a hold
buffer, an inverter and ``wire12389``, a buffer that the ECO stage's ``repair_design`` put into
the long routed net to the SRAM), timing with the route stage's extraction, which the ECO
stage's repair read, gives a data arrival of 360.76 ps and +48.34 ps of hold, and timing with
the extraction of the ECO stage's own route gives 306.98 ps and -13.23 ps; the SRAM's clock
moved by 8 ps only (283.4 against 291.3 ps). Where ``repair_design`` splits a routed net, the
driver's part keeps the whole net's extracted wire in timing until the next extraction, so the
ECO stage's hold repair saw these paths 54 ps slower than they are and passed over them.
Threshold-voltage swaps cannot make up 13 ps there: the launching flop and the hold buffer are
already RVT, and making the four SRAM clock buffers SLVT gained 1.9 ps in a trial.

The flow now has a hold ECO stage between the ECO stage and the threshold-voltage stage
(``flow/eco_hold.tcl``, ``make eco-hold``, commit a25ec95): it extracts the ECO stage's route
in a session of its own, repairs hold on that extraction with the test inputs free, as the ECO
stage does, but without giving up setup, legalises the new buffers alone and routes their nets
with the ECO stage's route passes. A hold buffer stands at the load that it delays, so the net
that it splits keeps nearly all of its extracted wire. The ECO stage's open, legalise, unroute,
route and fill steps moved into ``flow/eco_common.tcl``, which both stages read, so the ECO
stage runs again from the routed database on the next ``make``. What of it has run:

* The ECO stage with its steps moved was started by the project's own reorder-loop fault step
  in the same ``make signoff``, since that step's target makes the final database and the
  script had changed in the checkout during the run; it was stopped after 20 minutes, in its
  first route pass. Up to there its output equals the run's above, line for line (-37.81 /
  -6.25 ps, the same four clock buffers moved and four SRAM clock pins buffered, +8.17 /
  +5.33 ps, 147,863 cells locked, 309 nets to route again). The stage had removed the ECO
  database before it started, so the build folder now holds no ECO database, and the next
  ``make`` rebuilds it.
* The hold ECO stage on this run's ECO database, with the extraction that the
  threshold-voltage stage had made of it (a scratch session, 6 threads): hold repair found 64
  endpoints and inserted 72 hold buffers, for +5.15 ps of hold on its estimates with setup
  unchanged at +2.68 ps, and 143 nets to route again. Its route stood at 20% of the first pass
  with no violation after 15 minutes, when it was stopped, since it and the sign-off run
  together had filled the machine's memory and 22 of its 24 GB of swap. Its route has not
  been run to the end.
* With the procedures for the test inputs and the final route shared as well, the stage was
  run again up to the unrouting on the threshold-voltage stage's database (a scratch session,
  4 threads, 4 min 24 s): hold repair found the 20 endpoints under the margin and inserted 24
  hold buffers, for +5.11 ps on its estimates with setup unchanged at +2.96 ps, and 47 nets to
  route again.

The eleventh sign-off run (``signoff run signoff/aiu.toml -j 8 --record`` in the same ``make
signoff``, ``signoff.rst``) read the final database with the same figures: hold -13.235 ps at FF
on ``wd_in[172]``, 16 of 59,118 endpoints under 0 (88.2 ps in all), in both modes, and one pin
over its slew limit, ``_225602_/A1`` at 0.321 ns against 0.32.

Twenty-third run: the repaired index cache and tile store
----------------------------------------------------------

The build folder was empty again. ``make route`` built the RTL of commit 75b93cd (an index fill
that ends with an error clears both valid bits of its pair; the tile store's start is exact
while ``rast_ready`` is low) from synthesis, and ``make signoff`` of the flow of commit 13741a4
(the hold ECO stage resizes slew-violating drivers) followed it. Stage times (``FLOW_THREADS=8``,
``ROUTE_THREADS=14``): synthesis 309 s, floorplan 31 s, power grid 133 s, global placement 78 s,
placement 478 s, trees 82 s, repair after the trees 360 s, global routing 1,149 s and the route
stage 5,591 s.

=============================  =====================  =====================
Figure                         Twenty-second run      Twenty-third run
=============================  =====================  =====================
Synthesized cells              132,606                131,916
Scan flip-flops                29,018                 29,018
Placed WNS / TNS (ps)          +25.5 / 0              +42.5 / 0
Global routing setup / hold    -39.11 / -10.01 ps     +6.27 / +3.13 ps
Global routing overflow        0 (36.52%)             0 (35.88%)
Router violations, two         47,750 / 6,197         47,711 / 6,172
iterations
Routed wire                    1,051,925 um (ECO)     1,034,888 um (route)
Routed extraction, at the ECO  -37.81 / -6.25 ps      +10.21 / -16.39 ps
stage's start (setup / hold)
=============================  =====================  =====================

The ECO stage moved six clock leaf buffers to their registers, gave the four tile and vertex
SRAM clock pins a buffer each, and its ``repair_design`` found 37 slew violations and inserted 55
buffers; hold repair inserted 4. It left +10.21 / +5.05 ps on its own estimates, with 146,601
cells locked and 127 nets to route again. Its route passes:

.. code-block:: text

   eco: route pass 0 (incremental): 7169 violations, 2366 s
   eco: route pass 1 (offset 0, costs 8 32 8): 982 violations, 4669 s
   eco: route pass 2 (offset -1, costs 8 32 8): 40 violations, 5449 s
   eco: route pass 3 (offset -2, costs 8 32 8): 17 violations, 6405 s
   eco: route pass 4 (offset -3, costs 8 32 8): 17 violations, 6877 s
   eco: route pass 5 (offset -4, costs 8 32 8): 0 violations, 9071 s
   Total wire length = 1034933 um.       (router peak 46.2 GB)

The ECO stage took 9,527 s in all (the route's last passes ran beside a CI run at the lowest
priority). The hold ECO stage (flow of commit 13741a4) then ran for the first time on an ECO
database. On the extraction of the ECO stage's own route it read +9.19 ps of setup and -2.09 ps
of hold. Its slew resize found 15 pins over the 320 ps limit and resized one driver (a
``SDFHx1`` to ``SDFHx2``, 320.0 ps at ``_125274_/A``). The other 14 are the ``SE`` pins of
clock gates in ``u_back.u_attributes`` (up to 346.6 ps), behind ``wire2332``, a ``BUFx24`` with
no stronger cell, so they stayed over. Its hold repair found 13 endpoints and inserted 12 buffers, for
+5.18 ps of hold with setup unchanged at +9.19 ps, and left 29 nets to route again:

.. code-block:: text

   worst slack max 9.19
   worst slack min -2.09
   eco: 1 drivers resized, 14 pins over the slew limit after
   [INFO RSZ-0046] Found 13 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 12 hold buffers.
   worst slack min 5.18
   eco: 29 nets to route again

The run was stopped in that stage's route, to land the session's work, so it has no final
database and no sign-off run. The slew pins behind ``wire2332`` need a buffer split of that net
before the hold repair, which the next run must add. In a scratch session on the same ECO
database and extraction (flow of commit c3b2eb4, with the slew loops of both stages in one
procedure), the resize gave the same result, and the threshold-voltage stage's swap of
``wire2332`` from RVT to LVT then left all 14 pins over the limit.

Twenty-fourth run: the head RTL from an empty build folder
----------------------------------------------------------

``make route`` built the RTL of commit 5909e9c (the tile store's start takes the transfer on
the current edge into account) from synthesis in an empty build folder, and ``make signoff``
followed it with the flow of commit 660a04a (the hold ECO stage buffers the far loads that its
resize leaves over the slew limit). Stage times (``FLOW_THREADS=8``, ``ROUTE_THREADS=14``):
synthesis 285 s, floorplan 21 s, power grid 117 s, global placement 66 s, placement 407 s,
trees 83 s, repair after the trees 301 s, global routing 883 s and the route stage 4,940 s.

=============================  =====================  =====================
Figure                         Twenty-third run       Twenty-fourth run
=============================  =====================  =====================
Synthesized cells              131,916                132,381
Scan flip-flops                29,018                 29,018
Placed WNS / TNS (ps)          +42.5 / 0              -44.6 / -2,517.3
After the trees, setup / hold  +36.19 / +10.40 ps     +29.33 / +11.15 ps
Global routing setup / hold    +6.27 / +3.13 ps       +30.05 / -1.01 ps
Global routing overflow        0 (35.88%)             0 (35.84%)
Router violations, two         47,711 / 6,172         47,728 / 6,860
iterations
Routed extraction, at the ECO  +10.21 / -16.39 ps     +50.33 / -17.03 ps
stage's start (setup / hold)
=============================  =====================  =====================

The placement estimate missed setup on 80 endpoints from ``u_front.u_reader`` into the
reorder entries' value registers (``u_back.g_entry[*].value[2]``, -44.6 ps at worst), which the
repair after the trees mended (+29.33 ps); the tile store's change is not on any listed path.

On the route stage's extraction the ECO stage read +50.33 ps of setup and -17.03 ps of hold. It
moved five clock leaf buffers to their registers, gave the four tile and vertex SRAM clock pins
a buffer each, and its ``repair_design`` found 53 slew violations and one capacitance violation,
resized 4 cells and inserted 79 buffers in 53 nets; hold repair found 47 endpoints and inserted
52 buffers, for +50.33 / +5.16 ps on its estimates, with 146,587 cells locked and 247 nets to
route again. Its route passes (``ECO_ROUTE_STEPS=42``, beside CI for the first three):

.. code-block:: text

   eco: route pass 0 (incremental): 7783 violations, 2288 s
   eco: route pass 1 (offset 0, costs 8 32 8): 1189 violations, 4428 s
   eco: route pass 2 (offset -1, costs 8 32 8): 160 violations, 5340 s
   eco: route pass 3 (offset -2, costs 8 32 8): 76 violations, 6189 s
   eco: route pass 4 (offset -3, costs 8 32 8): 29 violations, 7623 s
   eco: route pass 5 (offset -4, costs 8 32 8): 29 violations, 8664 s
   eco: route pass 6 (offset -5, costs 8 32 8): 0 violations, 10764 s
   eco: route finished after 6 passes with 0 violations, 10768 s
   Total wire length = 1036687 um.       (router peak 45.1 GB; 0 antenna violations)

The ECO stage took 11,170 s in all, its route's first three passes beside CI at the lowest
priority. The hold ECO stage then started on the ECO database.

The hold ECO stage of this flow adds ``buffer_far_loads`` (``flow/slew.tcl``) after its resize.
In a scratch session on the twenty-third run's ECO database and the hold ECO stage's extraction
of it, the resize again changed one ``SDFHx1`` to ``SDFHx2`` and left the 14 clock-gate ``SE``
pins behind ``wire2332`` (net ``net2323``, 68 loads, 26 fF of wire, 62 ps at the driver and up to
346.6 ps at the far pins, reported at the fast corner). ``repair_design`` in that session saw
none of them, since it times the net on its own estimates, which put the far pins at 280 ps on
the global routes and 143 ps on placement. The new step put one ``BUFx4f`` halfway between the
driver and the centre of the 14 pins, and on global-route estimates after an incremental global
route the pins read 73 to 76 ps, the buffer's input 156 ps, and no pin stayed over the limit:

.. code-block:: text

   eco: 1 drivers resized, 14 pins over the slew limit after
   eco: net net2323: 14 loads over the slew limit given slew_split_011829 at (185.9, 77.5)
   grt: slew_split_011829/A slew 155.7
   grt: slew_split_011829/Y slew 71.2
   grt: 0 pins over

The estimates read the far pins about a fifth below the extraction, so the routed figure is
still to be seen. A buffer at the centre of the pins instead of halfway gave 56 ps at the pins
and 172 ps at its input on the same estimates.

On the extraction of the ECO stage's route the hold ECO stage read +50.36 ps of setup and
-25.66 ps of hold. Its resize replaced three drivers (``AND5x1``, ``NAND2x1`` and ``INVx1``, the
next size up each, for pins at 320.4 to 326.0 ps), and left 27 pins over the limit, all ``SE``
pins of ``u_back.u_attributes`` clock gates (up to 411.5 ps) behind ``load_slew2307``, a
``BUFx24`` with no stronger cell. ``buffer_far_loads`` then gave all 27 one buffer, and hold
repair found 63 endpoints and inserted 74 buffers:

.. code-block:: text

   worst slack max 50.36
   worst slack min -25.66
   eco: 3 drivers resized, 27 pins over the slew limit after
   eco: net net2298: 27 loads over the slew limit given slew_split_011421 at (177.3, 80.1)
   eco: 1 nets split
   [INFO RSZ-0046] Found 63 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 74 hold buffers.
   worst slack min 5.08
   eco: 151 nets to route again

Its route (``route_to_end``, fourteen router threads) stopped twice with DRT-1231, each time
on the routed ``SE`` pin of a scan flop that the repair had left where it was, and each retry
took up the wires of the five nets of the named cell and began the incremental pass again:

.. code-block:: text

   attempt 1: Pin u_control.cfg_vertex_base\[17\]$_SDFFE_PP0P_/SE does not have access point
              (past 40% of the incremental pass, 405 violations counted)
   attempt 2: Pin u_back.u_barycentric.g_vertex\[0\].u_convert.magnitude_1\[6\]$_DFF_P_/SE
              does not have access point (past 70%, 1,282 violations counted at 80%)
   attempt 3: eco: route pass 0 (incremental): 2318 violations, 1801 s
              eco: route pass 1 (offset 0, costs 8 32 8): 1473 violations, 3499 s

The counts of the second and third attempts began at the count where the attempt before them
stopped (405 and 1,282), so the 2,318 include what the stopped attempts counted. The stage was
stopped with the session in its second pass, so the run had no hold ECO database then. In a
scratch session on the ECO database and the same extraction, the stage's steps up to its
legalisation changed the same 78 cells with the same displacement (103.3 um in all, 7.2 um at
most); no changed cell stands within 1 um of either named flop (both ``SDFHx1_ASAP7_75t_L``,
orientation ``MX``), and their ``SE`` nets (``net2329``, 43 pins, and ``net1985``, 59 pins) kept
their wires, behind drivers that the stage did not change. The router counted 531 unique
instances in this stage, against 529 in the route and ECO stages. The cause is not found.
Commit 1c3c941 therefore takes up the wires of the nets on the two named cells ahead of the
route (``flow/eco_hold.tcl``), which is where the third attempt began.

``make signoff`` of commit 1c3c941 then reran the hold ECO stage on the same ECO database. Its
first two tries ended in the openroad process right after hold repair, before the functional
mode's slack was read again: a segmentation fault, and then ``[CRITICAL STA-0239] ... unsupported
table order``. Both ran beside CI, whose compilers were taking two cores; the same steps had
gone through in the twenty-fourth run's first try and in the scratch session (eight threads, the
system allocator). The third try, with the machine otherwise idle until its route had begun,
went through, with the same figures as before up to the route, and the router did not stop:

.. code-block:: text

   eco: 146728 cells locked during legalisation
   eco: wires of 10 nets taken up on 2 named cells
   eco: 151 nets to route again
   eco: route pass 0 (incremental): 1036 violations, 2349 s
   eco: route pass 1 (offset 0, costs 8 32 8): 191 violations, 4488 s
   (pass 2: 124 violations counted at 30%, then)
   [ERROR DRT-1231] Pin u_front.u_reorder.g_entry\[13\].g_group\[3\].group_slot\[13\]$_DFF_P_/D
                    does not have access point
   eco: routing attempt 1 stopped: DRT-1231; 5 nets named, routed again
   eco: route pass 0 (incremental): 356 violations, 2397 s        (attempt 2)
   eco: route pass 1 (offset 0, costs 8 32 8): 285 violations, 4587 s
   eco: route pass 2 (offset -1, costs 8 32 8): 169 violations, 5463 s
   eco: route pass 3 (offset -2, costs 8 32 8): 133 violations, 5982 s
   eco: route pass 4 (offset -3, costs 8 32 8): 126 violations, 6425 s
   eco: route pass 5 (offset -4, costs 8 32 8): 126 violations, 6607 s
   eco: route pass 6 (offset -5, costs 8 32 8): 124 violations, 6816 s
   (passes 7 to 42, at every cost: 124 violations, none taking a second)
   eco: route finished after 42 passes with 124 violations, 6821 s
   flow: build/aiu/eco_hold.odb took 12047 s

So of the first try's 2,318, about 1,280 were counts of the two stopped attempts. The second
stop came in a pass over the violations, on the ``D`` pin of a reorder flop that the stage had
not changed, so taking up the two named cells' wires moved the stop but did not end it. The
second attempt began with the 124 violations that the first had counted and ended its
incremental pass at 356, not 1,036, so the router kept its wires across the retry, and a stop
cost one incremental pass (40 min) rather than the whole route. The
router counted 527 unique instances in the second attempt, against 531 in the first.

The fifth and sixth passes each spent their three minutes in one region (between 70% and 80%
of the sweep), and from the seventh no pass took a second, at any cost, though 124 violations
stayed. Of those 124 (the
stage's ``eco_hold_drc.rpt``), 54 are shorts, 28 metal spacing, 24 ``Recheck`` markers (regions
that the router marked to be checked again) and 18 cut-spacing and end-of-line rules, on M1 to
M7. The nets named most are ``net1985`` (14) and ``net2329`` (7), the two scan-enable nets that
commit 1c3c941 took up, and ``_099830_`` (12), the output of the resized ``AND5x2``, whose new
M6 wire shorts across x = 171 to 211 um at y = 92.5 um with five other nets; clock nets of the
reorder groups and of the attribute words' gated clocks stand in many of the rest. So the stage
took up two nets of 43 and 59 pins to spare one retry, which left violations of its own, and
the router after the retry probably no longer saw the violations that it kept (its passes found
no region to work on); neither is proved. The threshold-voltage stage read +51.45 ps of setup and
+4.49 ps of hold on its extraction of this route, swapped one flop for hold, and left two pins
0.98 and 0.97 ps over the slew limit (``_188150_/A1`` and ``_163265_/A``, behind the SLVT
``INVx1`` ``_163264_``, for which it has no faster twin):

.. code-block:: text

   worst slack max 51.45
   worst slack min 4.49
   eco_vt: 0 cells swapped for slew, 2 pins over the slew limit after
   eco_vt: 1 cells swapped in all
   flow: build/aiu/eco_vt.odb took 287 s

The final database and the GDS followed (18 s for the GDS), and ``make signoff`` went on to the
sign-off run (``signoff.rst``, thirteenth run). ``routed_back_end.png`` is this final database
(``flow/picture.py build/aiu/final.def --wires``).

The clean-up route and slew stages
----------------------------------

``make signoff`` of commit 83e95d0 began at the clean-up route stage (``flow/eco_clean.tcl``)
on the hold ECO database above, whose stamp still matched. Ahead of its route the stage made the
three named changes of that commit, one for each miss of the thirteenth sign-off run: the
``INVx1`` ``_163264_`` to ``INVx2`` (SLVT both, for the two pins at 0.321 ns), the leaf clock
buffer ``clkbuf_2_0__f_u_back.u_results.g_row[0].g_column[3].gated_clk`` from LVT to SLVT (for
the port skew at ``word[11]``, the latest port register, which it clocks), and it took up the
wire of the reorder group clock net
``clknet_2_3__leaf_u_front.u_reorder.g_entry[13].g_group[2].group_clock``. That net's wire had
606 items after the route stage and 922 after the hold ECO stage: its route ran from its sinks
(between y = 83 and 102 um) up to y = 114 um and back, and its far sink ``group_slot[0]`` read
65.2 ps of clock slew at TT, with 21.5 ps at its driver. The clock path of ``word[11]`` had kept
its wires (the item counts of its five clock nets within 13 of the route stage's), so its skew is
the tree's and not a detour's. Legalisation moved the two resized cells by 0.1 um; the router
then counted every violation of the hold ECO route afresh and routed on:

.. code-block:: text

   eco: 146804 cells locked during legalisation
   eco: 4 nets to route again
   eco: route pass 0 (incremental): 597 violations, 2442 s
   eco: route pass 1 (offset 0, costs 8 32 8): 50 violations, 4277 s
   eco: route pass 2 (offset -1, costs 8 32 8): 0 violations, 4793 s
   eco: route finished after 2 passes with 0 violations, 4798 s
   Total wire length = 1036863 um.       (router peak 44.6 GB; 0 antenna violations)
   flow: build/aiu/eco_clean.odb took 4890 s

So in a session of its own the router saw 597 violations where the hold ECO stage's session had
stopped at 124, and cleared them in two passes; the route has no router or antenna violation.
The threshold-voltage stage then read, on its extraction of this route:

.. code-block:: text

   worst slack max 50.20
   worst slack min -10.87
   max slew: _188069_/A 329.80, _163168_/A1 329.79, _164967_/A2 328.03,
             u_front.u_fetch.first_beat[37]$_DFF_P_/D 327.93, _163165_/Y 327.78 (limit 320)
   eco_vt: slew at u_front.u_fetch.first_beat[37]$_DFF_P_/D, driver _163165_ (INVx1_ASAP7_75t_SL) has no replacement
   eco_vt: _163264_ INVx2_ASAP7_75t_SL -> INVx2_ASAP7_75t_L (hold -10.87 ps at u_vertex0.u_macro/wd_in[211], setup 527.1 ps at its output)
   eco_vt: 7 cells swapped for hold
   worst slack min 2.40 (u_vertex0.u_macro/wd_in[211])

The resized ``_163264_`` drives a write-data input of the vertex SRAM, and as an SLVT ``INVx2``
it took that input 10.87 ps under hold; its LVT twin brought it to +2.40 ps with its two loads
under the slew limit. The clean-up route had rerouted the net of ``_163165_``, another SLVT
``INVx1`` on the fetch unit's write data, longer, and five pins of it stood up to 9.8 ps over the
slow corner's slew limit, which no swap can mend. The sign-off run that ``make signoff`` started
on that final database was stopped after ``design`` had passed, when the next stage's router
and the sign-off together had filled the memory.

Commit d3c7e97 adds the slew stage (``flow/eco_slew.tcl``, ``make eco-slew``) between the
clean-up route and the threshold-voltage stage: on the clean-up route's own extraction it
resizes each such driver to the next drive strength of its cell and threshold voltage, and
routes its nets again. ``make gds`` of that commit, in a build folder holding the stages up to
the clean-up route, ran it:

.. code-block:: text

   eco: _163165_ INVx1_ASAP7_75t_SL -> INVx2_ASAP7_75t_SL (slew 327.9 ps at u_front.u_fetch.first_beat[37]$_DFF_P_/D)
   eco: slew round 1, 5 pins over the limit, 1 drivers replaced
   eco: 1 drivers resized for slew, 0 pins over the slew limit after
   eco: 146805 cells locked during legalisation
   eco: 2 nets to route again
   eco: route pass 0 (incremental): 468 violations, 2025 s
   eco: route pass 1 (offset 0, costs 8 32 8): 15 violations, 3611 s
   eco: route pass 2 (offset -1, costs 8 32 8): 9 violations, 4186 s
   eco: route pass 3 (offset -2, costs 8 32 8): 8 violations, 4572 s
   eco: route pass 4 (offset -3, costs 8 32 8): 8 violations, 4962 s
   eco: route pass 5 (offset -4, costs 8 32 8): 0 violations, 5627 s
   eco: route finished after 5 passes with 0 violations, 5631 s
   Total wire length = 1036848 um.       (router peak 47.2 GB; 0 antenna violations)
   flow: build/aiu/eco_slew.odb took 5857 s

The stage's first pass over the whole chip, for two changed nets, took 34 minutes, and its last
eight violations (metal spacing and end-of-line keep-out on M2 and M3) took three more passes of
about seven minutes each, one region at a time. For the first 15 minutes of the pass the
sign-off run on the clean-up route's final database ran beside it, and the two together used
all 47 GB of memory; that run was stopped. On the extraction of this route the
threshold-voltage stage read:

.. code-block:: text

   worst slack max 51.39
   worst slack min -10.87
   eco_vt: 0 cells swapped for slew, 0 pins over the slew limit after
   eco_vt: _163264_ INVx2_ASAP7_75t_SL -> INVx2_ASAP7_75t_L (hold -10.87 ps at u_vertex0.u_macro/wd_in[211], setup 526.8 ps at its output)
   eco_vt: _163165_ INVx2_ASAP7_75t_SL -> INVx2_ASAP7_75t_L (hold -6.11 ps at u_vertex1.u_macro/wd_in[165], setup 579.9 ps at its output)
   eco_vt: u_front.u_fetch.read_data[37]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R (hold -3.31 ps at u_vertex0.u_macro/wd_in[165], setup 562.5 ps at its output)
   eco_vt: u_front.u_fetch.read_data[83]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R (hold -1.47 ps at u_vertex1.u_macro/wd_in[211], setup 511.6 ps at its output)
   eco_vt: 4 cells swapped for hold
   worst hold at its end: u_vertex0.u_macro/wd_in[211] +2.41 ps, u_vertex1.u_macro/wd_in[165] +4.50 ps

Both resized inverters drive write-data inputs of the vertex SRAMs, and each stronger SLVT cell
took its input under hold; their LVT twins keep the inputs at +2.41 and +4.50 ps and their nets
under the slew limit. So the resize for slew and the hold of the same net pull against each
other, and the stages settle them by a swap after the route, with 2.41 ps left at the worst
input on this extraction. The final database and the GDS followed (14 s and 17 s), and
``make signoff`` of commit 3899183 in the same build folder went on to the sign-off run
(``signoff.rst``, fourteenth run). ``routed_back_end.png`` is this final database
(``flow/picture.py build/aiu/final.def --wires``).

What is open
------------

The twenty-fourth run, carried on by the clean-up route and slew stages, gives the head RTL a
final database with no router or antenna violation, and the fourteenth sign-off run judged it
(``signoff.rst``): every check of timing, slew, power, LVS and DRC passed, and ``clocks`` failed
on one clock pin at 65.3 ps against 60 at TT. The leaf net of that pin was routed anew by the
clean-up route stage and came out on the same path, from the sink up to y = 114 um and back, so
the cure is a buffer of its own for that sink, which needs one more routing stage (a full
incremental pass, about 35 minutes, and its passes). The signed-off database remains that of the
twelfth run, on the RTL before ``de41df4``.

The figures after the trees are setup and hold with the wires estimated from placement. The
thirteenth run read +29.52 ps of setup there and -66.75 ps once the global routes gave the
wires, so a run is judged at global routing.
