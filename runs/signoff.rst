Sign-off of the trial route
===========================

The first complete ``signoff run signoff/aiu.toml`` (``-j 8 --record``) ran on the final
database of the trial route in ``routing.rst``: the flow of commit 4a03397 with
``ROUTE_ITERATIONS=1`` (two router iterations, 16,045 router violations left) and ``ECO=off``.
It was started by ``make signoff`` (``tests/run_signoff.sh``) of commit 5424e75, beside the
routed timing, the hand-off views and the project's own checks. Both modes, ``func`` and
``shift``, were timed at SS, TT and FF.

Verdicts
--------

The lines of the sign-off log, in the order the checks ended (failing items shortened; the
whole log is ``build/signoff-run/signoff.log``):

.. code-block:: text

   PASS  lock         2 of 2 items passed
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  coverage     7 of 7 items passed
   PASS  bench        15 of 15 items passed
   PASS  crossings    7 of 7 items passed
   FAIL  lvs          6 of 7 items passed
         fail shorts: 445 shorts: VDD to VSS to _000078_ to _000136_, _000122_ to rast_quad[1], ...
   PASS  gatesim      22 of 22 items passed
   FAIL  drc          3 of 14 items passed
         fail rule/M4.AUX.3: 206 of 'M4 may not bend' at (30.76, 66.96) ...
         fail rule/M4.S.1: 135 ...   fail rule/M4.S.2: 142 ...   fail rule/M5.S.2: 10 ...
         fail rule/M6.S.2: 10 ...    fail rule/M7.S.2: 4 ...     fail rule/V3.S.1: 3 ...
         fail rule/V3.S.2: 6 ...     fail rule/V4.S.1-2-3: 22 ... fail rule/V5.S.1-2-3: 4 ...
         fail rule/V6.S.1-2-3: 7 ...
         note: the deck ran on 89 of the die's 442 windows; --seed draws others
   PASS  placement    4 of 4 items passed
   PASS  power        4 of 4 items passed
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 5 of 75503 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   1 of 13 items passed
         fail slew/func/SS: 83 pins over; worst u_front.u_walker.g_queue[2].entry[14]$_DFF_P_/D 1.233 ns (at most 0.32)
         fail capacitance/func/SS: 1 pins over; worst _143916_/Y 23.79 fF (at most 23.04)
         (the same at TT and FF with 37 pins, and the same in shift)
   FAIL  slack        30 of 36 items passed
         fail setup/func/SS: -0.030946 ns, u_front.u_reader.read_select[3] to u_vertex1.u_macro/addr_in[5]; 3 of 50136 endpoints miss
         fail hold/func/TT: -0.001894 ns, u_front.u_reorder ... group_triangle[6]/QN to ... group_triangle[12]/SI; 2 endpoints
         fail hold/func/FF: -0.011731 ns, the same path; 9 endpoints
         fail hold/shift/SS: -0.026454 ns, rst_core_n to u_core_reset.stage1$_DFF_P_/D; 2 endpoints
         fail hold/shift/TT: -0.017834 ns, the same path; 4 endpoints
         fail hold/shift/FF: -0.011731 ns, the u_front.u_reorder scan path; 11 endpoints
   PASS  corners      11 of 11 items passed
   PASS  constrained  19 of 19 items passed
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 85.868 ps (at most 60), u_back.u_attributes.g_scalar[8].value[92]$_DFF_P_/CLK; 13 of 24552 pins over
         fail slew/shift/TT: the same
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   PASS  ir           2 of 2 items passed
   PASS  macros       11 of 11 items passed

When the results above were committed, the ``routing`` check was still working through its
tiles, and ``goals``, ``faults``, ``levels`` and ``record`` had not reported, so the run has no
verdict line and ``runs/signoff.csv`` was not written. ``routing`` and ``record`` stand in
``signoff/pending`` as expected failures, not as seen ones.

What the run shows
------------------

- The logic and function checks pass on the routed netlist: equivalence to the synthesized
  netlist, the RTL match (5 of 75,503 points by 20,000 random cycles), structure, crossings, the
  bench on the synthesized and final netlists, coverage and mutants.
- ``ir`` passes at the workload's power. The placement estimate of ``power_grid.rst`` (3.29%)
  assumed the slow corner with a uniform activity of 0.2; sign-off takes the typical corner and
  the workload's activity. The M5 straps were made four times denser than the kit's only for
  that estimate, and their via stacks carry 42% of the router's markers (``routing.rst``), so the
  grid can be made sparser against this figure.
- ``lvs``, ``drc``, ``electrical`` and part of ``clocks`` fail on what the unfinished trial route
  left: shorts (VDD to VSS among them), spacing markers around the hot spot at x 24 to 40 um,
  y 66 to 75 um, and long or detoured nets.
- ``slack`` misses are small: one setup path into the ``u_vertex1`` address at SS (-30.9 ps; the
  SRAMs' timing views are typical only, so the figure is an estimate), and hold on a scan path in
  ``u_front.u_reorder`` and on ``rst_core_n`` into its synchronizer in shift mode. The routed ECO
  (``flow/eco.tcl``), not run here, is the stage for them.
- OpenROAD's own extraction on the same database (``make timing``) reads setup +215.0 ps and hold
  -28.9 ps (slow) / -24.3 ps (fast), with far more hold violators than sign-off finds: the two
  tools' timing of this database differ, and sign-off's is the one that counts.

Each failure stands in ``signoff/pending``.

Own checks in the same run
--------------------------

All passed, each with its fault seen to fail: floorplan and scan targets (72 items), SLVT share
(11.46% of the logic cells), the reorder loop at both corners on the extracted parasitics,
the four-state reset simulation on the synthesized netlist, and the scan flush of all eight
chains of the final netlist.
