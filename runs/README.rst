Runs
====

Every run that decided something has a record in this folder. The table lists each run with the
stage it reached. Up to placement, timing is setup at the slow corner on ``clk_core`` with
placement parasitics, ideal clocks, 5% OCV and 38 ps of uncertainty. From the clock tree on,
clocks are propagated and both corners are timed, with estimated parasitics until routing and
extracted ones after it. Area is the cell area, macros left out.

.. list-table::
   :header-rows: 1

   * - Run
     - LANES
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - ``synthesis.rst``
     - 1, 2, 3
     - synthesis
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 15,589 to 17,088 (synthesized)
   * - ``floorplan.rst``
     - 2
     - floorplan
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not placed
   * - ``placement.rst``
     - 2
     - placement
     - -122.6
     - -1,050.4
     - not run
     - 0 (trial route)
     - not run
     - 23,784
   * - ``power_grid.rst``
     - 2
     - placement, grid sizing
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 23,784
   * - ``placement_lanes3.rst``, first run
     - 3
     - placement
     - -104.3
     - -706.0
     - not run
     - 0 (trial route)
     - not run
     - not recorded
   * - ``placement_lanes3.rst``, second run
     - 3
     - placement
     - +81.8
     - 0
     - not run
     - 0 (trial route)
     - not run
     - 24,619
   * - ``placement_lanes3.rst``, third run
     - 3
     - placement
     - +81.8
     - 0
     - not run
     - 0 (trial route)
     - not run
     - 24,619
   * - ``clock_tree.rst``, chains by location
     - 3
     - clock tree and repair
     - +34.7 (both corners, estimated)
     - 0
     - -32.8 ps, 15,912 buffers
     - not run
     - not run
     - not recorded
   * - ``clock_tree.rst``, chains by clock net
     - 3
     - clock tree and repair
     - +29.7 (both corners, estimated)
     - 0
     - +8.7 ps, 8,996 buffers
     - not run
     - not run
     - 25,953
   * - ``routing.rst``, SRAMs on the gate tree
     - 3
     - detailed routing, first iteration (stopped)
     - -69.0 (global route)
     - -155.7
     - -17.0 ps
     - 0 (33.07%)
     - 65,730 after the first iteration
     - 26,073
   * - ``routing.rst``, SRAMs on the register tree
     - 3
     - detailed routing (not finished)
     - -12.9 (global route)
     - -18.8
     - -17.3 ps
     - 0 (33.34%)
     - 64,339 after the first iteration, 16,045 after the second
     - 26,045
   * - ``routing.rst``, trial route; ``signoff.rst``
     - 3
     - final database, GDS and sign-off (two router iterations, no ECO)
     - -30.9 (sign-off, SS); +215.0 (OpenROAD extraction)
     - -60.4 (sign-off, 3 endpoints)
     - -11.7 ps func FF, -26.5 ps shift SS (sign-off)
     - 0 (33.34%)
     - 16,045 router violations; 445 shorts and 11 DRC rules at sign-off
     - 26,045 (global route)
   * - ``routing.rst``, fourth run (sparser grid), stopped in its third iteration
     - 3
     - detailed routing (not finished)
     - +36.8 (global route, estimated)
     - 0
     - -7.6 ps (estimated)
     - 0 (33.12%)
     - 42,993 after the first iteration, 7,456 after the second
     - 26,024
   * - ``routing.rst``, fourth run's trial route; ``signoff.rst``, second run
     - 3
     - final database, GDS and sign-off (two router iterations, no ECO)
     - -33.2 (sign-off and OpenROAD extraction, SS)
     - -51.3 (OpenROAD extraction, slow)
     - -7.5 ps func and shift FF (sign-off)
     - 0 (33.12%)
     - 7,456 router violations; 233 shorts and 6 DRC rules at sign-off
     - 26,024 (global route)
   * - ``routing.rst``, fifth run (empty build folder, glibc then jemalloc), stopped after its second iteration
     - 3
     - detailed routing (not finished)
     - +8.65 (global route, estimated)
     - 0
     - -14.21 ps (estimated)
     - 0 (33.15%)
     - 42,852 after the first iteration, 7,624 after the second
     - 26,043
   * - ``routing.rst``, sixth run (narrow M3 patches, screen over the reorder buffer), two router iterations
     - 3
     - detailed routing (two iterations); the routed ECO went wrong and was stopped
     - +9.43 (global route, estimated); +27.60 (OpenROAD extraction of the routed database)
     - 0
     - -12.40 ps (estimated); -16.06 ps (OpenROAD extraction)
     - 0 (32.89%)
     - 37,255 after the first iteration, 4,806 after the second
     - 26,015
   * - ``routing.rst``, sixth run's trial route; ``signoff.rst``, third run
     - 3
     - final database, GDS and sign-off (two router iterations, no ECO)
     - +27.6 (sign-off and OpenROAD extraction, SS)
     - 0
     - -16.7 ps func and shift SS, -16.1 ps FF (sign-off)
     - 0 (32.89%)
     - 4,806 router violations; 172 shorts and 7 DRC rules at sign-off
     - 26,015 (global route)
   * - ``routing.rst``, seventh run (ECO stage on the sixth run's route), lost in its fifth router pass
     - 3
     - routed ECO (not finished)
     - +27.60 (OpenROAD extraction, func, after repair)
     - 0
     - +5.36 ps (OpenROAD extraction, func, after repair, before the reroute)
     - 0 (32.89%)
     - 4,952 after the incremental pass, 308, 34 and 5 after the next three
     - 26,015 (global route)
   * - ``routing.rst``, eighth run (empty build folder, replaced machine)
     - 3
     - routed ECO: route finished, 0 router and 0 antenna violations (no final database or sign-off yet)
     - +27.60 (OpenROAD extraction, func, after repair)
     - 0
     - +5.36 ps (OpenROAD extraction, func, after repair, before the reroute)
     - 0 (32.89%)
     - 37,255 and 4,806 in the route stage; 4,952, 308, 34, 5, 2, 2 and 0 in the ECO stage
     - 26,015 (global route)

   * - ``routing.rst``, ninth run (empty build folder); ``signoff.rst``, fourth and fifth runs
     - 3
     - final database, GDS and sign-off (route finished by the ECO stage)
     - +27.1 (sign-off, SS); +27.09 (OpenROAD extraction, slow)
     - 0
     - -16.5 ps SS, -7.2 ps TT, -3.3 ps FF, func and shift, 2 to 3 endpoints (sign-off)
     - 0 (32.89%)
     - 0 router and 0 antenna violations; lvs, drc (sampled) and routing pass at sign-off
     - 20,684 (final database)
   * - ``routing.rst``, tenth run (ECO stage with the SPEF first and SRAM clock buffers); ``signoff.rst``, sixth run
     - 3
     - final database, GDS and sign-off (route finished by the ECO stage)
     - +26.8 (sign-off, SS); +26.84 (OpenROAD extraction, slow)
     - 0
     - -1.7 ps FF, func and shift, 4 endpoints (sign-off); SS +9.6 ps, TT +7.3 ps
     - 0 (32.89%)
     - 0 router and 0 antenna violations; lvs, drc (sampled) and routing pass at sign-off
     - 20,685 (final database)
   * - ``routing.rst``, tenth run, threshold-voltage swaps (``flow/eco_vt.tcl``); ``signoff.rst``, seventh run
     - 3
     - final database, GDS and sign-off (20 swaps on the ECO stage's database, no new wires)
     - +26.84 (OpenROAD extraction, slow, after the swaps)
     - 0
     - +9.6 ps SS, +7.9 ps TT, +5.0 ps FF, func and shift (sign-off)
     - 0 (32.89%)
     - 0 router and 0 antenna violations (the ECO stage's wires); lvs, drc (sampled) and routing pass at sign-off
     - 20,685 (final database)
   * - ``signoff.rst``, eighth run (the same final database, ``signoff/pending`` empty)
     - 3
     - sign-off: SIGNOFF PASS, 28 passed, 6 not applicable
     - +26.8 (sign-off, SS)
     - 0
     - +9.6 ps SS, +7.9 ps TT, +5.0 ps FF, func and shift (sign-off)
     - 0 (32.89%)
     - 0 router and 0 DRC violations; lvs, drc (sampled) and routing pass at sign-off
     - 20,685 (final database)
   * - ``routing.rst``, eleventh run (``make signoff`` from an empty build folder); ``signoff.rst``, ninth run
     - 3
     - every stage to GDS (4 h 18 min, databases equal to the byte to the eighth sign-off run's) and sign-off: SIGNOFF PASS, 27 passed, ``lock`` not applicable
     - +26.8 (sign-off, SS)
     - 0
     - +9.6 ps SS, +7.9 ps TT, +5.0 ps FF, func and shift (sign-off)
     - 0 (32.89%)
     - 0 router and 0 DRC violations; lvs, drc (sampled) and routing pass at sign-off
     - 20,685 (final database)
   * - ``routing.rst``, twelfth run (ECO stage with its new retry, commit ddf094d); ``signoff.rst``, tenth run
     - 3
     - ECO and swap stages again, to databases equal to the byte to the eleventh run's, and sign-off: SIGNOFF PASS, 28 passed
     - +26.8 (sign-off, SS)
     - 0
     - +9.6 ps SS, +7.9 ps TT, +5.0 ps FF, func and shift (sign-off)
     - 0 (32.89%)
     - 0 router and 0 DRC violations; lvs, drc (sampled) and routing pass at sign-off
     - 20,685 (final database)
   * - ``back_end.rst``, thirteenth run (six groups in flight, commit de41df4)
     - 3
     - global routing
     - -66.75 (global routing, slow)
     - -1,733.04
     - -15.05 ps FF (estimate)
     - 0 (37.14%)
     - not run
     - 29,093 (global route)
   * - ``back_end.rst``, fourteenth run (staged copy word, commit 2b7ac17)
     - 3
     - clock trees; stopped during global routing
     - -25.3 (placed, ideal clocks); +35.74 after the trees
     - -257.0 (placed)
     - +0.78 ps FF after the trees (estimate)
     - not reached
     - not run
     - not reached
   * - ``back_end.rst``, fifteenth run (one-hot copy select, commit a31c09b)
     - 3
     - global routing
     - -92.86 (global routing, slow)
     - -2,557.20
     - -95.99 ps FF (estimate)
     - 0 (38.30%)
     - not run
     - 29,001 (global route)
   * - ``back_end.rst``, sixteenth run (one-hot ring read, commit 8c91941)
     - 3
     - global routing
     - -34.15 (global routing, slow)
     - -331.97
     - -60.41 ps FF (estimate)
     - 0 (38.36%)
     - not run
     - 28,798 (global route)
   * - ``back_end.rst``, seventeenth run (the sixteenth rebuilt on a new machine, commit edbd96e)
     - 3
     - global routing; stopped at the start of detailed routing
     - -34.15 (global routing, slow)
     - -331.97
     - -60.41 ps FF (estimate)
     - 0 (38.36%)
     - not run
     - 28,798 (global route)
   * - ``back_end.rst``, eighteenth run (reorder loop from a register, commit 9a693b0)
     - 3
     - global routing
     - +68.5 (placed, ideal); -181.09 (global routing, slow)
     - -3,775.94
     - -160.36 ps FF (estimate)
     - 0 (39.56%)
     - not run
     - 28,934 (global route)
   * - ``back_end.rst``, nineteenth run (clock wires of at most 50 um, commit 2f8895c)
     - 3
     - global routing
     - -166.09 (global routing, slow)
     - -2,568.08
     - -206.61 ps FF (estimate)
     - 0 (39.54%)
     - not run
     - 28,908 (global route)
   * - ``back_end.rst``, twentieth run (trial second repair round, not kept)
     - 3
     - global routing
     - +30.96 (global routing, slow)
     - 0
     - -68.26 ps FF (estimate)
     - 0 (39.54%)
     - not run
     - 29,131 (global route)
   * - ``back_end.rst``, twenty-first run (``u_vertex1`` in the corner, commit 5ddec42)
     - 3
     - detailed routing, first two iterations (82 min); ECO stage repaired, stopped in its route passes
     - +25.5 (placed, ideal); -39.11 (global routing, slow)
     - -41.53
     - -10.01 ps FF (estimate)
     - 0 (36.52%)
     - 6,197 router violations after the second iteration (47,750 after the first); 8,389 after the ECO's incremental pass
     - 28,677 (global route)
   * - ``back_end.rst``, twenty-second run (the twenty-first rebuilt and routed to the end, flow of commit 36af87a)
     - 3
     - final database, GDS and sign-off (eleventh sign-off run: fails ``slack`` and ``electrical``)
     - +25.5 (placed, ideal); -39.11 (global routing, slow); +2.96 (routed, extracted, slow)
     - 0 (routed, slow)
     - -13.23 ps FF on 16 SRAM write-data inputs (routed, extracted)
     - 0 (36.52%)
     - 0 router violations (47,750 and 6,197 after the route stage's two iterations, 0 after the ECO stage's sixth pass); sign-off ``drc`` and ``lvs`` pass
     - 28,677 (global route)
   * - ``back_end.rst``, twenty-third run (RTL of commit 75b93cd, flow of commit 13741a4, from an empty build folder)
     - 3
     - hold ECO stage's route (stopped there; the ECO stage's route finished)
     - +42.5 (placed, ideal); +6.27 (global routing, slow); +10.21 (routed, extracted, slow)
     - 0 (placed and global routing)
     - +3.13 ps (global routing); -16.39 ps FF (routed, extracted)
     - 0 (35.88%)
     - 6,172 router violations after the route stage's second iteration (47,711 after the first); 0 after the ECO stage's fifth pass
     - 28,566 (global route)
   * - ``back_end.rst``, twenty-fourth run (RTL of commit 5909e9c, flow of commit 660a04a to the ECO stage, 1c3c941 for the hold ECO stage, 83e95d0 for the clean-up route, d3c7e97 for the slew stage and f97fd4c after it, from an empty build folder)
     - 3
     - final database, GDS and sign-off (thirteenth to fifteenth sign-off runs)
     - -44.6 (placed, ideal); +30.05 (global routing, slow); +50.33 (routed, extracted, slow); +51.45 (hold ECO route, extracted, slow); +51.39 (slew stage's route, extracted, slow); +50.21 (clock sink stage's route, extracted, slow)
     - -2,517.3 (placed); 0 (global routing)
     - -1.01 ps (global routing); -17.03 ps (routed, extracted); +4.49 ps (hold ECO route, extracted, before one swap); +2.41 ps (slew stage's route, extracted, after four swaps); +2.41 ps (clock sink stage's route, extracted, after six swaps)
     - 0 (35.84%)
     - 6,860 router violations after the route stage's second iteration (47,728 after the first); 0 after the ECO stage's sixth pass; 124 after the hold ECO stage's 42 passes; 0 after the clean-up route's second pass, the slew stage's fifth and the clock sink stage's fifth
     - 28,560 (global route)
   * - ``signoff.rst``, twelfth run (``--only power,ir`` on the twenty-third run's ECO database)
     - 3
     - power and IR at SS
     - not judged
     - not judged
     - not judged
     - not judged
     - static drop 0.68% (VDD) and 0.64% (VSS) at 76.34 mW
     - not judged
   * - ``signoff.rst``, thirteenth run (the twenty-fourth run's final database, unfinished at landing)
     - 3
     - sign-off, up to ``ir``
     - not printed at landing
     - not printed at landing
     - not printed at landing
     - not judged
     - ``lvs`` and sampled ``drc`` pass; static drop 0.67% (VDD) and 0.65% (VSS) at SS
     - not judged

Bench figures (``signoff run signoff/aiu.toml --only design,bench``) and the lane decision are in
``lanes.rst``. ``placed.png`` is the placed layout of ``placement_lanes3.rst`` (commit b33f1b0),
``routed.png`` the routed layout of the tenth run's final database (flow of commit eddcaa3),
``placed_back_end.png`` the placed layout of the twenty-first run (commit 5ddec42), and
``routed_back_end.png`` the routed layout of the twenty-fourth run's final database (flow of
commit f97fd4c, after the clean-up route, slew and clock sink stages, no router violation, made with
``flow/picture.py --wires``).
