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

Groups in flight
----------------

The first RTL missed the R1 cost at low N. A group costs at least about 15 to 21 cycles,
whatever its evaluation count, because the back end held an operand slot from the group header
until the lanes took the group (about 36 cycles through the barycentric unit) and only two slots
alternated. The bench runs above gave 15 and 30 cycles a fully covered quad at N = 1 and 3 with
three lanes, against 8 and 12, and the back-end unit test listed 17 group shapes that missed.

Commit ``de41df4`` changes the back end so that six groups can wait for the lanes. The
barycentric unit copies 1/w when it takes a group, the scalars are copied one word a cycle into
a ring of 36 words (the attribute buffer, 96 bits a word) from the next cycle on, and the slot is
released after max(N, 2) cycles. The weight banks go from three to six and the group queue from
8 to 16 entries. Synthesis grows from 121,204 to 139,450 cells (24,546 to 28,785 flip-flops) and
from 22,206 to 24,606 um2, so the outline that the floorplan derives at 56% grows with it.

The back-end unit test (``tests/unit/fp/run.py --only back``) now times N = 1 to 12 with three
covers at one, two and three lanes. Every shape meets max(8, 3*ceil(E/LANES)) exactly (51,312
passed, 0 failed). A few of its rows at three lanes, before and after, each from a run of the
test on that commit:

=====  =====  ====  ============================  ===========================
N      Cover  Cost  Before (commit ``63a2ca3``)    After (commit ``de41df4``)
=====  =====  ====  ============================  ===========================
1      1111   8     21.000                        8.000
3      1111   12    18.000                        12.000
3      0001   9     18.000                        9.000
4      0001   12    18.000                        12.000
12     0001   18    18.000                        18.000
=====  =====  ====  ============================  ===========================

The sign-off bench run on ``de41df4`` (``signoff run signoff/aiu.toml --only
lock,design,bench,mutants,coverage``) passed and printed:

.. code-block:: text

   FIGURE cycles_per_pixel 4.565
   FIGURE issues_per_cycle 1.000
   FIGURE cycles_per_quad_n1 9.0
   FIGURE cycles_per_quad_n3 12.0
   FIGURE cycles_per_quad_n4 18.0
   FIGURE cycles_per_quad_n12 48.0

N = 3, 4 and 12 meet the cost at the top level. N = 1 took 9.0 cycles against 8. A trace of the
bench's lanes run showed groups accepted every 8 cycles, but the sequencer started a group only
at lane phase 2, every third cycle, so fully covered quads left 9, 9 and 6 cycles apart (a mean
of 8 and a median of 9; the unit test averages and read 8.000). Commit ``2b7ac17`` lets a group
of one scalar start at any phase, since it needs at most 6 lane cycles, and each lane still
loads at most once in three cycles. The same commit stages the copied word in a register before
it fans out to the ring, for the setup miss of the first flow run on ``de41df4``
(``back_end.rst``).

The bench's lanes run now fails when a median is over max(8, 3*ceil(4N/LANES)), with ``LANES``
read from the design's default, unless that N is on its list of misses. With N = 1 still listed
it failed as it should once the scratch change above gave 8.0 (``lanes: N=1 meets its bound of 8
with 8.0 cycles but is listed as a miss``), and with N = 1 taken off the list on the RTL of
``de41df4`` it failed with ``lanes: N=1 takes 9.0 cycles a fully covered quad, over its bound of
8``. The list is empty. The sign-off bench run on the RTL of ``2b7ac17`` with that bench
(commit ``128da22``) passed with:

.. code-block:: text

   FIGURE cycles_per_pixel 4.565
   FIGURE issues_per_cycle 1.000
   FIGURE cycles_per_quad_n1 8.0
   FIGURE cycles_per_quad_n3 12.0
   FIGURE cycles_per_quad_n4 18.0
   FIGURE cycles_per_quad_n12 48.0

The same run on the RTL of ``8c91941`` (one-hot selects, ``back_end.rst``) printed the same six
figures, and CI on commit ``953c13a`` did too.

LANES stays 3: two lanes still cost 6.113 cycles a pixel over the workload by the R1 cost, over
the goal of 6.0, and the workload figure at three lanes went from 5.437 to 4.565.
