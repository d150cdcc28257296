Mutants
=======

The sign-off mutant check (``signoff run signoff/aiu.toml --only mutants``) draws 30 mutants over
all modules and 20 more in control logic, and the bench must catch 26 and 14 of them. It first
ran on commit eea08ad (LANES = 2) and passed both bars, in 805 s on six cores, with seven
survivors. The bench then got three new checks, and the check ran again on the RTL of commit
48a220e with the bench of the next bench commit.

Survivors of the first run
--------------------------

=== ==================================================== ============================================
#   Mutant                                               Outcome
=== ==================================================== ============================================
0   ``tile0_write_enable`` stuck at 1 at the SRAM        survives; see below
6   ``!hold_seq`` inverted in the register block's       survives; see below
    next ``seq``
16  pin count decrement of a slot stuck on               killed by ``test=random`` (seed 2), in the
                                                         new vertex-cache thrash at 700 and 1,000
                                                         cycles of vertex latency
19  one bit of the fill-mask decode inverted             killed by ``test=random`` (seed 2), same
                                                         phase
91  ``victim_valid`` resets to 1                         survives; see below
92  ``scan_mode`` stuck at 1 in the core reset           killed by ``test=errors`` and
    synchronizer                                         ``test=core_reset``: a port register fell at
                                                         the first edge of a core reset
109 the gather's idle flag stuck at 1                    survives; see below
=== ==================================================== ============================================

The new checks are: no port register of the core may change at the first two clock edges after
``rst_core_n`` falls, because the interface document puts the port reset two or three cycles
after the pin (``out_valid`` and ``out_data`` of a stalled beat, and ``axi_rready``); and both
``random`` runs end with two passes over the three tiles of ``small`` at vertex latencies of 600
to 1,200 cycles, so slots are reused while quads still wait and a quad woken by the wrong fill
reads the vertex SRAM before its data lands. The kill of 16 depends on a one-cycle window lining
up with an allocation, and other latency pairs missed it, so an RTL timing change can lose it.

The four that remain change nothing that the specification defines at the ports:

* 0: with the mutant, each walker read of tile buffer 0 also writes the word it reads. The
  SRAM returns the old word, and the walker reads each address once per tile, after all 256
  words were written again, so the written word is never read.
* 6: while ``hold_loaded`` is 1, the copy in force equals the held copy after every finished
  transfer, and the core reports the inverse of a waiting copy's ``seq``, so ``CONFIG_WAITING``
  follows the waiting copy with either value of the bit. A register reset clears
  ``hold_loaded``, and a core reset raises ``config_need``.
* 91: it changes ``victim_valid`` only during reset and the cycle after, when nothing
  allocates. The later effect is which slot takes the first vertex, and the specification does
  not define the replacement order.
* 109: whenever the gather is busy, the index cache's group queue or a reserved reorder entry
  also holds ``front_idle`` low, so the flag never changes the idle status.

Second run
----------

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 834 s

Over all modules 26 were caught, 3 proved equivalent and 4 survived, exactly at the bar of 26 of
30. In control logic 18 were caught, 1 was equivalent and 2 survived. Besides 0, 6, 91 and 109,
two mutants of the reciprocal's refinement tree survived that did not appear in the first draw:
26 (bit 7 of the carry-save AND at level 6 of the refinement tree, ``aiu_carry_save_tree.sv:59``,
stuck at 0) and 32 (bit 4 of ``refine_sums_5[1]``, ``aiu_fp_recip.sv:252``, stuck at 1). Each was
applied by hand to a scratch copy of the RTL and the FP unit test run on it
(``tests/unit/fp/run.py --only fp``, with both sweeps over every significand): 17,282,884
passed and 0 failed for each. The final correction step of the reciprocal absorbs the small
error that either mutant adds to the refined estimate, so both change no result of the unit,
which the sign-off proof did not settle within its time. No test can catch them.

The bar is met with no margin: one more survivor over all modules would fail it.

Runs on the new back end
------------------------

The back-end change of commits de41df4 to 8c91941 changed the draw. The check passed on each
of the four RTL commits, run as ``signoff run signoff/aiu.toml --only
lock,design,bench,mutants,coverage``. On 8c91941:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2240 s
   86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
   95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

Over all modules 0, 5, 18 and 27 survived, and 91 in control logic. 0, 91 and 27 are the
mutants 0, 91 and 26 of the second run, and 5 is its 6, each described above. 18 is the pin
count decrement stuck on (``aiu_vertex_tags.sv:100``) in the copy of that line for slot 41 only,
since the sign-off's mutated netlist unrolls the loop over the 64 slots; the first run's 16 was
the same line, then caught by a one-cycle coincidence in the random run's thrash phase. With it
the idle slot's count falls by two a cycle, so while the slot is pinned twice it passes through
zero every 16 cycles and can be taken for another vertex while two quads still wait on it. The
same fault on every slot at once is caught by the old bench.

Commit 953c13a gives the random run a pass over the new case ``pinned``, whose quads hold every
vertex slot and two pins on each shared slot, at vertex latencies of 1 to 48 cycles. With
mutant 18 applied by hand to a scratch copy of the RTL, both random runs fail in the new pass
(``ERROR 146083.125 ns output: pixel X=218 Y=387 does not match`` at seed 1), and with the fault
moved to each single slot in turn the pass caught it on all 64 slots at both seeds. Short fills
serve here: at vertex latencies of 100 to 400 cycles the gather waits on the read queue rather
than on a slot, and the fault was caught on only 21 and 33 of the 64 slots. The unmutated bench
passes (``--only lock,design,bench``, 15 of 15; the eleven runs take about 22 s together). The mutant check in CI on a
clean clone of commit 953c13a then caught it:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1670 s
   90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
   95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

The survivors are 0, 5 and 27 over all modules and 91 in control logic, so the bar over all
modules now holds with one mutant to spare.

The reorder change of commit 9a693b0 left the draw as it was. CI on clean clones of commits
9a693b0 and 5ddec42 (``.ci/run``, empty HOME) gave the same result both times, with the same
survivors 0, 5, 27 and 91 (1,127 s on 9a693b0; the run on 5ddec42):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1197 s
   all pass 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
   control pass 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

The head RTL of commit 5909e9c (index cache and tile store repairs) changes the draw in control
logic. CI on a clean clone of that commit (``.ci/run``, empty HOME, beside a layout run):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3519 s
   all pass 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
   control pass 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

The survivors are 0, 5 and 27 over all modules, as before, and 91 and 110 in control logic.
Survivor 110 (``rtl/aiu_gather.sv:229``, ``u_front.u_gather.idle`` stuck at 1) is new; no test
kills it yet. A gather that always reads idle would let a configuration be applied while a quad
is still being looked up.

The bench test ``config_in_gather`` (commit c04934e) writes frame_b's configuration during case
pinned, once with the output held while the gather waits for a pinned slot and then at transfers
1, 6 and 40. It passes on the RTL and also on a copy with line 229 set to ``assign idle =
1'b1``, as do the other eleven bench runs. CI on a clean clone of commit c04934e (``.ci/run``,
empty HOME, beside the twenty-fourth layout run, 90 minutes, 11 passed and 0 failed) still
lists 110 among the survivors:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 5424 s
         note: survivor 110 (control): rtl/aiu_gather.sv:229: u_front.u_gather.idle stuck at 1

A reading of the RTL explains why, though it is not a proof. The gather's ``idle`` reaches only
``front_idle``, the AND of the seven front-end units' flags, and whenever the gather is busy
another of those units is busy too. A lookup before the first vertex of a quad has gone
(``resolve_valid`` without ``building``) belongs to the quad's first group, which stays in the
index cache's group queue until its third vertex advances (``group_pop = advance && vertex ==
2``), so the index cache is not idle. A quad in progress or being written (``building`` or
``write_valid``) has reserved a reorder entry at its first lookup (``reserve = go &&
!building``), and the entry stays busy until the reader releases it after ``finalize``, so the
reorder buffer is not idle. ``front_idle``, ``cfg_apply`` and the IDLE bit of STATUS are then the
same with and without the mutation.

Checks outside the tree agree and decide nothing. A counter bound into scratch builds of the bench
saw no cycle in which the gather was busy while the six other front-end units were idle, over all
twelve bench runs and ``config_in_gather`` (about 700,000 cycles with the gather busy). A scratch
test of the case that comes nearest, the last one to three quads of a tile behind an index read of
600 to 999 cycles with every earlier pixel out and frame_b's configuration written during that
read, gave 56,088 cycles with the gather busy and none with every other unit and the back end
idle, and passed on the mutated copy too; it was not added to the bench. An ``abc pdr`` proof of
the property reached its 40-minute limit with no answer. Mutant 110 is therefore listed as a
survivor that is probably equivalent; no test kills it, and neither the RTL nor the draw was
changed for it. The bar in control logic holds with it (18 of 20, at least 70%).