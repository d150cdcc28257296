Lane count
==========

The interpolation lane count ``LANES`` was to be set, within 1 to 3, to come nearest 50,000
cells, using the lane cost of the design review's row R1. The first synthesis
(``synthesis.rst``) and two bench runs decided it.

Cells against lanes
-------------------

=====  =======  ===================  =========================================
LANES  Cells    Cell area (um2)      ``cycles_per_pixel`` (goal at most 6.0)
=====  =======  ===================  =========================================
1      109,587  15,589               not run; the R1 cost gives 12.0 at N = 4
2      115,600  16,360               6.159
3      121,321  17,088               5.437
=====  =======  ===================  =========================================

A lane costs about 5,870 cells. The rest of the block is about 104,000 cells, so no lane count
comes near 50,000: the nearest, LANES = 1, is 2.2 times the plan and takes 48 cycles for a fully
covered quad at N = 4, twice the specification's 6 cycles a pixel.

The bench figures come from ``signoff run signoff/aiu.toml --only design,bench``, once on commit
``eea08ad`` at LANES = 2 and once on that commit with the default of ``LANES`` set to 3 (the
change then committed as the next RTL commit). The lines of the two runs:

.. code-block:: text

   figures: bench_cycles_per_pixel=6.159 bench_issues_per_cycle=1 bench_cycles_per_quad_n1=21
            bench_cycles_per_quad_n3=24 bench_cycles_per_quad_n4=24 bench_cycles_per_quad_n12=72
   figures: bench_cycles_per_pixel=5.437 bench_issues_per_cycle=1 bench_cycles_per_quad_n1=15
            bench_cycles_per_quad_n3=30 bench_cycles_per_quad_n4=21 bench_cycles_per_quad_n12=48

Decision
--------

``LANES`` is 3. At two lanes the workload cannot meet the goal of 6.0 cycles a pixel: the R1
cost, 3*ceil(E/LANES) summed over the workload's 1,594 groups, is already 6.113 because 58 of its
1,536 quads hold two triangles, and the RTL adds 0.75% to that. Three lanes meet the goal with
9% to spare, for 5% more cells. The cell count is open: the block is 2.4 times the planned
50,000 cells with any lane count, which is recorded in ``signoff/pending`` with its cause.

What the runs show beyond the decision
--------------------------------------

A group costs at least about 15 to 21 cycles, whatever its evaluation count, because the back
end holds an operand slot from the group header until the lanes take it and only two slots
alternate. So the R1 cost holds at N = 4 and N = 12 but not at N = 1 and N = 3 (the bench's
``cycles_per_quad`` figures above, against 6, 12, 18 and 48 at three lanes). N = 3 is slower at
three lanes than at two (30 against 24 cycles a quad) because the third lane's start waits for
the second sample's weights. This is listed as open, since R1 asks for the formula at every N.

What closing the R1 misses would take
-------------------------------------

This part is read from the RTL (the stage numbers of ``rtl/aiu_barycentric.sv`` and the slot
and bank handling of ``rtl/aiu_back.sv``); no variant of it was built, simulated or synthesized.

A group enters the barycentric unit at cycle t. The unit reads the slot's x and y at t to t+2
and the slot's 1/w up to about t+15, and writes the first sample's weights at about t+34. The
group enters the lanes once those weights are written (later at N = 1), and only then are its
scalars copied out of the operand slot into the single attribute buffer, which frees the slot.
A slot is thus held for about 36 cycles from the header, so two slots give one group every
18 cycles, the floor that the unit test measures.

A group costs at least 8 cycles in the barycentric unit, so meeting max(8, 3*ceil(E/LANES)) at
N = 1 needs about six groups in the back end at once, each with its weights (384 bits) and its
scalars (up to 1,152 bits): copying the scalars at acceptance into six banks takes about 9,200
flip-flops where the weight banks and attribute buffer now take 2,300, or 6,900 more (the block
has 24,546), and the lanes' scalar read becomes a 72-way multiplexer of 96 bits. The other way
reads each vertex's scalars from the vertex SRAMs a second time, just before the lanes, and
needs no new storage; but every quad then keeps its cache slots pinned and its reorder entry
held about 40 cycles longer, the reader's SRAM reads double against the fills, and the fill
protocol that the two Murphi models check changes. Either is an RTL change after freeze and a
full run of the flow and sign-off (about 5.5 hours). Neither has been made: the workload's goal
(at most 6.0 cycles a pixel at N = 4) is met without it, and the block is already 2.4 times its
planned size, so the choice between low-N throughput and area is left open.
