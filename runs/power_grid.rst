Power grid sizing
=================

The grid was sized on the placed database of ``placement.rst`` with OpenROAD's static analysis
(``analyze_power_grid``, fed over every M9 strap as the block's supply pins are). The SRAMs drew
the specification's 5 mW for each fakeram_256x64 and 8 mW for each fakeram7_64x256. The logic
drew the timer's estimate at the slow corner with an input activity of 0.2, which gave 206 mW in
all. The supply was the slow corner's 0.63 V, so 2% is 12.6 mV.

Cause and fix
-------------

The first grid had M5 straps every 5.4 um as the kit's grid has, M7 every 10.8 um and M8 and M9
straps 1.6 um wide every 21.6 um. Its drop reached 8.4%. Denser M5, M6 and M7 straps removed
most of it, and the worst cells that remained were the port registers along the west and east
edges, beyond the last upper straps. The grid in ``flow/power.tcl`` doubles M5 and M6, runs M7 every
5.4 um, widens M8 and M9 to 2 um every 10.8 um and starts the upper straps 1 um inside the core.

==========================================  ============  ============  ============  ============
Grid                                        VDD average   VDD worst     VSS worst     VDD worst %
==========================================  ============  ============  ============  ============
M5 5.4, M7 10.8, M8/M9 1.6 at 21.6          8.1 mV        52.9 mV       not run       8.4%
M5 2.7, M7 5.4, M8/M9 2.0 at 10.8           1.5 mV        19.0 mV       17.9 mV       3.0%
same, upper straps from 1 um                1.7 mV        17.5 mV       not run       2.8%
same, and M6 2.7 (``flow/power.tcl``)       1.1 mV        14.6 mV       17.1 mV       2.3%
==========================================  ============  ============  ============  ============

The lines of the report for the grid in the flow:

.. code-block:: text

   Net              : VDD
   Total power      : 2.06e-01 W
   Average IR drop  : 1.11e-03 V
   Worstcase IR drop: 1.46e-02 V
   Percentage drop  : 2.32 %
   Net              : VSS
   Worstcase IR drop: 1.71e-02 V
   Percentage drop  : 2.72 %

What is still open
------------------

The worst drop is still above 2% on both rails, at a few hundred port registers. The logic power
is an estimate from a uniform input activity. Sign-off judges the drop at the typical corner with
the workload's activity, which had not run on a netlist yet, so the strap widths are to be
checked again with that power. The trial rows marked "not run" were analyzed for VDD only.
