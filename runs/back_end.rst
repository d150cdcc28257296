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

What is open
------------

The RTL of ``8c91941`` has no routed database and no sign-off run. Its global routing misses
setup by 34.15 ps and hold by 60.41 ps on the flow's estimates, which a routed database may or
may not confirm. The database that was signed off went from +9.43 ps of setup and -12.40 ps
of hold at global routing to +26.8 ps and +9.6 ps at sign-off, after the ECO stage. The
signed-off database remains that of the twelfth run, on the RTL before ``de41df4``.

The figures after the trees are setup and hold with the wires estimated from placement. The
thirteenth run read +29.52 ps of setup there and -66.75 ps once the global routes gave the
wires, so a run is judged at global routing.
