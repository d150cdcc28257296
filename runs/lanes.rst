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
