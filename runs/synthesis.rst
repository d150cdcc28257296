First synthesis of the full RTL
===============================

This run synthesized the complete RTL for the first time, flat, through ORFS at the slow corner
(WC), with LVT first and RVT and SLVT allowed, DFFHQx4 barred, no adder map and Yosys's own ABC
pass skipped, as ``flow/config.mk`` and ``mk/flow.mk`` set it. The RTL was the set of
``rtl/*.sv`` whose concatenation in name order has the SHA-256 prefix ``1e75e098``. You repeat it
with ``make synth`` and, for another lane count, ``make synth LANES=1`` with its own ``FLOW_OUT``.

Results
-------

Cells and cell area leave out the five SRAM macros. Yosys's own area counts them at their
Liberty area (5,099 um2).

=====  =======  ===================  ==================  ==============
LANES  Cells    Cell area (um2)      Yosys area (um2)    Run time
=====  =======  ===================  ==================  ==============
1      109,587  15,589               20,687              286 s
2      115,600  16,360               21,459              302 s
3      121,321  17,088               22,187              338 s
=====  =======  ===================  ==================  ==============

Each lane adds about 5,870 cells and 750 um2. The lines of the report at LANES = 2:

.. code-block:: text

      115605 2.15E+04 cells
     Chip area for module '\aiu': 21459.084220
       of which used for sequential elements: 6980.029200 (32.53%)
   threshold voltages: LVT 25411, RVT 79616, SLVT 10573 cells (9.1% SLVT)

The netlist holds 23,937 flip-flops and 302 clock gates. The flip-flops by unit:

==========================  ===========
Unit                        Flip-flops
==========================  ===========
``u_back.u_barycentric``    4,772
``u_front.u_reorder``       4,225
``u_back.u_results``        3,072
``u_front.u_operands``      2,784
``u_front.u_vertex_tags``   1,485
``u_back.g_lane``           1,308
``u_back.u_attributes``     1,152
``u_front.u_fetch``         833
``u_back.u_derivative``     769
``u_front.u_index_cache``   595
other units                 2,942
==========================  ===========

Findings
--------

The design is 2.3 times the planned 50,000 cells, and its cell area is 2.4 times the plan's
6,800 um2. The plan counted 10,000 flip-flops, and the RTL has 23,937, most of them in the
barycentric unit, the reorder buffer, the result store and the operand store. The outline
follows from this area (see ``floorplan.rst``). SLVT is 9.1% of the cells, under the
specification's 25%.

The count stays under the 150,000 cells that sign-off allows for the synthesized netlist. LANES
= 1 and 3 were synthesized only, not placed.
