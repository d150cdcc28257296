First placement and its timing
==============================

This run placed the floorplan of ``floorplan.rst`` with ``make place``: global placement, the
scan chains stitched by location, port buffers, ``repair_design`` and detailed placement. Timing
is at the slow corner (SS, 0.63 V, 100 C) with parasitics estimated from placement, ideal clocks,
5% OCV, 10% on the SRAMs and 38 ps of setup uncertainty, in functional mode. No timing repair
ran.

Results
-------

======================================  ===============================
Figure                                  Value
======================================  ===============================
Placed area                             23,784 um2, 62% of the core
Repair buffers and resizes              1,097 buffers in 311 nets, 186 resized
Legalization                            0 failures, 18.1 um largest move
WNS                                     -122.6 ps
TNS                                     -1,050.4 ps
Failing endpoints                       27
Trial global route overflow             0 (24.8% of the tracks used)
======================================  ===============================

The failing endpoints by unit, from ``placed_timing.txt``:

.. code-block:: text

   start_unit                   end_unit                     endpoints  worst_ps
   port axi_arready             u_front.u_fetch                     18    -122.6
   u_control                    u_back.u_attributes                  3     -48.8
   u_back.u_barycentric         u_back.u_barycentric                 2      -7.9
   u_control                    u_back                               1      -4.3
   u_control                    u_back.u_sequencer                   3      -1.8

The 20 worst paths are 17 from ``axi_arready`` into ``u_front.u_fetch`` (``stage_index`` and
``send``) and three from ``u_control`` into the clock gates of ``u_back.u_attributes``.

Long paths for the RTL
----------------------

``axi_arready`` to ``u_front.u_fetch.stage_index``, -122.6 ps
   The input arrives 625 ps after the edge and passes five gates and seven buffers, most of them
   for wire length, before the 16 ``stage_index`` flip-flops, so this port is not registered at
   the pin. A register or skid buffer behind ``axi_arready`` removes the path.

``u_control.cfg_attr_count`` to the clock gates of ``u_back.u_attributes``, -48.8 ps
   The attribute count is decoded through about 15 levels into the ICG enables, which must
   settle 82 ps before the edge. Decoding the enables one cycle earlier into a register removes
   the path.

``u_back.u_barycentric.tag`` to ``g_vertex[1].u_multiply.sums_1``, -7.9 ps
   A select from ``tag`` is spread through seven BUFx2 stages of fanout 10 ahead of the
   multiplier's partial sums. Duplicating the select register fixes it, and timing repair may
   fix it too.

Scan chains
-----------

.. code-block:: text

   chain 0: 3379 flip-flops, clk_core, ...
   chain 5: 3382 flip-flops, clk_core, ...
   chain 7: 270 flip-flops, clk_reg, ...
   stitched 23931 of 23931 scan flip-flops

Chains 0 to 6 hold 3,379 to 3,382 flip-flops of ``clk_core``, and chain 7 holds the 270 of
``clk_reg``. Each synchronizer's second stage follows its first stage on the chain.

Congestion
----------

A trial global route (``make congestion``, clocks left out) found no overflow. M2 was the
busiest layer at 48.7% and M3 at 39.1%, while M5 to M7 stayed under 11%, so the channels and
the gap between the tile SRAMs did not crowd.

Not checked
-----------

The clock tree, hold, timing repair and the fast corner were not run. The figures rest on the
typical-only SRAM views and on estimated parasitics, so they are estimates.

CI run time
-----------

From a clean build folder, ``make ci-flow check-floorplan check-floorplan-fault`` took 10 min
51 s on 8 threads, on a later RTL of 114,640 cells: synthesis 292 s, floorplan 18 s, power grid
100 s and global placement 56 s, then the constraint, macro and supply checks, ``signoff run
--early`` (144 s, ``SIGNOFF PARTIAL``) and both floorplan checks.
