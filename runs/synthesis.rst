First synthesis of the full RTL
===============================

These runs synthesized the complete RTL, flat, through ORFS at the slow corner (WC), with LVT
first and RVT and SLVT allowed, DFFHQx4 barred, no adder map and Yosys's own ABC pass skipped,
as ``flow/config.mk`` and ``mk/flow.mk`` set it. You repeat them with ``make synth``, and with
``make synth LANES=1`` and its own ``FLOW_OUT`` for another lane count.

Lane counts
-----------

The first runs took the RTL whose files ``rtl/*.sv``, concatenated in name order, have the
SHA-256 prefix ``1e75e098``, with LANES given on make's command line. Cells and cell area leave
out the five SRAM macros. Yosys's own area counts them at their Liberty area (5,099 um2).

=====  =======  ===================  ==================  ==============
LANES  Cells    Cell area (um2)      Yosys area (um2)    Run time
=====  =======  ===================  ==================  ==============
1      109,587  15,589               20,687              286 s
2      115,600  16,360               21,459              302 s
3      121,321  17,088               22,187              338 s
=====  =======  ===================  ==================  ==============

Each lane adds about 5,870 cells and 750 um2.

Committed RTL
-------------

Commit ``8d977cf`` sets LANES to 3. Its synthesis, which the floorplan and placement records
use, gave these lines of the report and the floorplan log:

.. code-block:: text

      120898 2.22E+04 cells
     Chip area for module '\aiu': 22185.649360
       of which used for sequential elements: 7159.363200 (32.27%)
   threshold voltages: LVT 26284, RVT 81026, SLVT 13583 cells (11.2% SLVT)

That is 120,893 cells and 17,087 um2 without the macros, in 304 s. The netlist holds 24,552
flip-flops and 302 clock gates. The flip-flops by unit:

==========================  ===========
Unit                        Flip-flops
==========================  ===========
``u_back.u_barycentric``    4,769
``u_front.u_reorder``       4,225
``u_back.u_results``        3,072
``u_front.u_operands``      2,784
``u_back.g_lane``           1,927
``u_front.u_vertex_tags``   1,485
``u_back.u_attributes``     1,152
``u_front.u_fetch``         833
``u_back.u_derivative``     768
``u_front.u_index_cache``   595
other units                 2,942
==========================  ===========

Findings
--------

The design is 2.4 times the planned 50,000 cells, and its cell area is 2.5 times the first
estimate of 6,800 um2. That estimate counted 10,000 flip-flops, and the RTL has 24,552, most of
them in the barycentric unit, the reorder buffer, the result store and the operand store. The outline
follows from this area (see ``floorplan.rst``). SLVT is 11.2% of the cells, under the
specification's 25%. The count stays under the 150,000 cells that sign-off allows for the
synthesized netlist.

LANES = 1 and 2 were synthesized only, not placed.
