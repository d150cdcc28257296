First placement and its timing
==============================

This run placed the floorplan of ``floorplan.rst`` (commit ``8d977cf``, LANES = 3) with ``make
place``: global placement, the scan chains stitched by location, port buffers,
``repair_design`` and detailed placement. Timing is at the slow corner (SS, 0.63 V, 100 C) with
parasitics estimated from placement, ideal clocks, 5% OCV, 10% on the SRAMs and 38 ps of setup
uncertainty, in functional mode. No timing repair ran.

Results
-------

======================================  ===============================
Figure                                  Value
======================================  ===============================
Placed area                             24,564 um2, 62% of the core
Repair buffers and resizes              1,194 buffers in 276 nets, 163 resized
Legalization                            0 failures, 17.0 um largest move
WNS                                     -104.3 ps
TNS                                     -706.0 ps
Failing endpoints                       12
Trial global route overflow             0 (26.6% of the tracks used)
======================================  ===============================

The failing endpoints by unit, from ``placed_timing.txt``:

.. code-block:: text

   start_unit                   end_unit                     endpoints  worst_ps
   u_front.u_fetch              u_front.u_reader                    12    -104.3

Of the 20 worst paths, the 12 failing ones run from ``u_front.u_fetch`` into
``u_front.u_reader`` (``read_select``, ``last_group`` and ``release_entry``). Next come paths from
the ``axi_arready`` port into ``u_front.u_fetch`` (``send`` and ``stage_index``) with 0.9 to
47 ps of slack, and one from ``u_front.u_fetch`` into ``u_front.u_issue_queue`` with 25.9 ps.

Long paths for the RTL
----------------------

``u_front.u_fetch.read_id`` to ``u_front.u_reader.read_select``, -104.3 ps
   The path passes 11 gates and 7 buffers, four of them for wire length and slew, among them an
   OAI21 with a fanout of 10 (118 ps) and an inverter with a fanout of 6 (182 ps), before the
   ``read_select`` flip-flops.
   Registering the decoded fill event in ``u_front.u_fetch``, or the select it drives, removes
   the path.

``axi_arready`` to ``u_front.u_fetch.send``, +0.9 ps
   The input arrives 625 ps after the edge and still drives logic before the ``send`` and
   ``stage_index`` flip-flops, so this port is not registered at the pin. It meets timing here
   with no margin for the clock tree. A register or skid buffer behind ``axi_arready`` removes
   the path.

Scan chains
-----------

.. code-block:: text

   chain 0: 3467 flip-flops, clk_core, ...
   chain 4: 3470 flip-flops, clk_core, ...
   chain 7: 270 flip-flops, clk_reg, ...
   stitched 24546 of 24546 scan flip-flops

Chains 0 to 6 hold 3,467 to 3,470 flip-flops of ``clk_core``, and chain 7 holds the 270 of
``clk_reg``. Each synchronizer's second stage follows its first stage on the chain.

Congestion
----------

A trial global route (``make congestion``, clocks left out) found no overflow. M2 was the
busiest layer at 48.8% and M3 at 41.1%, while M5 to M7 stayed under 13%, so the channels and
the gap between the tile SRAMs did not crowd.

Not checked
-----------

The clock tree, hold, timing repair and the fast corner were not run. The figures rest on the
typical-only SRAM views and on estimated parasitics, so they are estimates.

CI run time
-----------

From a clean build folder, ``make ci-flow check-floorplan check-floorplan-fault`` took 10 min
51 s on 8 threads, on an earlier RTL of 114,640 cells: synthesis 292 s, floorplan 18 s, power
grid 100 s and global placement 56 s, then the constraint, macro and supply checks, ``signoff run
--early`` (144 s, ``SIGNOFF PARTIAL``) and both floorplan checks. At commit ``8d977cf`` the same
stages took 304 s, 21 s, 128 s and 127 s.
