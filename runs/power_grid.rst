Power grid sizing
=================

The grid was sized on the placed database of ``placement.rst`` (commit ``8d977cf``) with
OpenROAD's static analysis (``analyze_power_grid``, fed over every M9 strap, as the block's
supply pins are). The SRAMs drew the specification's 5 mW for each fakeram_256x64 and 8 mW for
each fakeram7_64x256. The logic drew the timer's estimate at the slow corner with an input
activity of 0.2, which gave 270 mW in all. The supply was the slow corner's 0.63 V, so 2% is
12.6 mV. Each trial grid replaced the flow's grid in a session of its own and was analyzed for
VDD.

Cause and fix
-------------

The first grid had M5 straps every 5.4 um as the kit's grid has, M7 every 10.8 um, and M8 and
M9 straps 1.6 um wide every 21.6 um. Its drop reached 14.9%. Wider and denser upper straps
brought it to 4.0%, but beyond that they helped little, because the rest of the drop lies in
the M1 and M2 rails between M5 straps. Halving the M5 pitch again, to 1.35 um, cut the worst
drop by a third. The 134 cells that still see more than 2% are output registers on the east
edge, rasterizer port registers on the west edge and a dense group east of the ``u_tile1``
channel.

=================================================  ============  ============  ============
VDD grid                                           Average       Worst         Worst %
=================================================  ============  ============  ============
M5 5.4, M6 5.4, M7 10.8, M8/M9 1.6 at 21.6         10.4 mV       93.7 mV       14.9%
M5 2.7, M6 2.7, M7 5.4, M8/M9 2.0 at 10.8 from 1   1.35 mV       25.2 mV       4.0%
same, M7 2.7                                       0.95 mV       23.0 mV       3.7%
same as the second, M6 0.576 wide                  1.14 mV       23.7 mV       3.8%
same as the second, M5 1.35 (``flow/power.tcl``)   1.01 mV       17.1 mV       2.7%
same, and M7 2.7                                   0.63 mV       15.7 mV       2.5%
=================================================  ============  ============  ============

The last row saves 1.4 mV for half of the M7 tracks, so the flow keeps M7 at 5.4 um. Moving M5
from 2.7 to 1.35 um raised the trial route's use of M3 from 38.3% to 41.1% with no overflow. The
lines of the report for the grid in the flow:

.. code-block:: text

   Net              : VDD
   Total power      : 2.70e-01 W
   Average IR drop  : 1.01e-03 V
   Worstcase IR drop: 1.71e-02 V
   Percentage drop  : 2.72 %
   Net              : VSS
   Worstcase IR drop: 1.53e-02 V
   Percentage drop  : 2.43 %

What is still open
------------------

The worst drop is still above 2% on both rails (134 cells on VDD). The logic power is an
estimate from a uniform input activity. Sign-off judges the drop at the typical corner with the
workload's activity, which had not run on a netlist yet, so the straps are to be checked again
with that power.

Sparser stacks for routing
--------------------------

The trial route of ``routing.rst`` showed that the rail-to-M5 via stacks of this grid were the
most common cause of the detailed router's violations: pdngen's default arrays put three cuts
(``VIA23_1_3_36_36``) at every crossing of a 0.12 um M5 strap with an M2 rail, a pad 0.1 um wide
across three M3 tracks, 46,261 of them on ``VDD`` alone. Sign-off's ``ir`` then read 0.55%
(3.9 mV) on the workload's 78.2 mW at the typical corner (``signoff.rst``), far under its limit
of 2%, so the grid had room to give.

Commit b6d2508 sets the M5 straps back to 2.7 um and gives the rail-to-M5 connection one cut a
layer, centred on an M3 track (``add_pdn_connect -max_rows 1 -max_columns 1 -ongrid {M3 M4}``).
A trial of ``flow/power.tcl`` on the floorplan counted 23,236 stacks a net, each a single
``VIA23``, ``VIA34`` and ``VIA45``; the M3 pad is 0.028 um wide on one track. In all, the M3
area that the stacks block falls to about a sixth.

The placement estimate (``flow/place.tcl``, uniform activity of 0.2, slow corner) of commit
b6d2508 rose as expected, since each stack now has one cut of 17.2 ohm a layer where it had two
or three:

.. code-block:: text

   Net              : VDD
   Total power      : 2.98e-01 W
   Average IR drop  : 1.92e-03 V
   Worstcase IR drop: 5.24e-02 V
   Percentage drop  : 8.32 %
   Net              : VSS
   Worstcase IR drop: 4.70e-02 V
   Percentage drop  : 7.46 %

Against the previous grid's estimate (3.29% on ``VDD``, average about 1 mV) that is 1.9 times
the average and 2.5 times the worst drop. Scaled the same way, sign-off's 0.55% would have become
1.0 to 1.4%. Sign-off's ``ir`` on the trial route of this grid (``signoff.rst``, flow of commit
ea89c01) read instead almost what it read on the dense grid, at the same workload power:

.. code-block:: text

   Net              : VDD
   Total power      : 7.80e-02 W
   Average IR drop  : 2.51e-04 V
   Worstcase IR drop: 3.78e-03 V
   Percentage drop  : 0.54 %
   Net              : VSS
   Worstcase IR drop: 3.87e-03 V

So at the workload's power the drop is not set by the rails and stacks that the placement
estimate blames; the estimate's uniform activity of 0.2 at the slow corner (298 mW, almost four
times the workload's 78 mW) overstates the rails' share. The sparser grid costs nothing that
sign-off measures.

Patches on M3
-------------

Each one-cut stack still carried a patch of pdngen's on M3: the two via pads (0.018 um wide,
one for the rail's ``VIA23`` and one for the M4 track's ``VIA34``, 12 nm apart) fall short of M3's
minimum area of 0.000666 um2, and pdngen met it with a ``DRCFILL`` shape of 0.028 x 0.043 um,
which reaches 5 nm into the spacing of the M3 tracks on either side. On the power grid of the
fifth run (``routing.rst``), at the stack of ``VSS`` at x 7.857 um, y 48.600 um:

.. code-block:: text

   VSS M3       7843 48571 7871 48614   (nm; DRCFILL)
   VSS VIA34    7837 48571 7877 48605
   VSS VIA23    7843 48586 7871 48614

Of the detailed router's 1,882 M3 spacing markers against a supply net after the fifth run's
second iteration, 1,852 are 13 nm wide, the gap between a wire on the next track and such a
patch, at x positions that repeat with the M5 straps. Commit 62beafb cuts every patch after pdngen to
0.018 um on its track, at the same height (0.000774 um2, above the minimum area): 40,635 patches
in all, and ``check_power_grid`` still finds every shape of both nets connected.
