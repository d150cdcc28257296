# Indigirka-AIU

Indigirka-AIU is the deferred attribute interpolator with visibility-buffer resolve of one mobile
GPU shader core. The rasterizer fills a 32x32-sample tile with triangle IDs. The block walks the
tile by quad, fetches each triangle's vertices over a 128-bit AXI4 read port, recomputes
perspective-correct barycentrics for every pixel, interpolates up to twelve FP32 scalars in three
lanes and forms a texture LOD. It is one flat ASAP7 macro, `aiu`, at 800 MHz, with five SRAM
macros.

![Routed layout of the tenth run, flow of commit eddcaa3](runs/routed.png)

The routed layout of the tenth run's final database (`runs/routing.rst`, flow of commit eddcaa3,
route finished by the ECO stage with no router violation): tile SRAMs on the west edge with the rasterizer pins between them,
the index SRAM on the south edge, the vertex SRAMs on the north edge, half-density channels
(hatched) at each SRAM's pin edge and the 70% screen (hatched) over the reorder buffer north of
`u_tile0`, and the signal wires by layer (supply grid and cell outlines left out). The placed
layout is `runs/placed.png` (run `runs/placement_lanes3.rst`, commit b33f1b0).

The signed-off design is the RTL before commit de41df4. The eighth sign-off run, `make signoff`
of commit 33df5ec on the final database of the flow of commit dbc0d32, gave SIGNOFF PASS with
28 checks passed and six not applicable (`runs/signoff.rst`). The ninth, at the end of `make
signoff` of the same commit from an empty build folder (eleventh run, 4 h 18 min of flow to the
same final database), gave SIGNOFF PASS too, with `lock` not applicable there since the clone
stood where the locked limits are not found. The tenth, at the end of `make signoff` of commit
ddf094d in the project's checkout (twelfth run), gave SIGNOFF PASS with 28 checks passed. That
RTL was frozen at commit 48a220e, with a core of 252.828 x 157.680 um (39,866 um2) in a die of
257.148 x 162.000 um (41,658 um2).

**The RTL at the head of this branch is not signed off.** Commits de41df4 to 8c91941 change the
back end so that a group costs max(8, 3*ceil(E/LANES)) cycles at every N, as the design
review's row R1 asks (`runs/lanes.rst`): up to six groups now wait for the lanes with their
operand slots already free. Commit 9a693b0 then takes the 64-bit mask reduction out of the
reorder loop: each entry is woken from a clear bit that is registered a cycle early and proved
equal to the old wake condition (`make formal`). The block is 132,606 synthesized cells, and
the floorplan derives a core of 265.572 x 164.160 um (43,595 um2) at 56%. Commit 5ddec42 puts
`u_vertex1` in the north-east corner, which ended the detours around it that had broken hold
repair. On that RTL and floorplan the twenty-second run (`runs/back_end.rst`; `make route` from
an empty build folder, then `make signoff` of commit 36af87a) placed the design with +25.5 ps
of setup, finished the route in the ECO stage with no router violation, and the eleventh sign-off
run read its final database: every check passed but two, which missed on the vertex SRAMs and
one pin. Hold misses by 13.2 ps at the fast corner on 16 write-data inputs of `u_vertex0` and
`u_vertex1` (`slack`), and one pin's slew is 321.0 ps against 320 at the slow corner
(`electrical`); setup is met (+2.96 ps at SS). The ECO stage timed the long nets that its
`repair_design` split with their whole extracted wire, so it saw those hold paths 54 ps slower
than they are. Commit a25ec95 adds a hold ECO stage on the extraction of the ECO stage's own
route; it has been run only up to its route, so the fix is not yet signed off. The figures
below name the run and commit that gave them.

## Targets and results

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record; head RTL: eleventh sign-off run fails `slack` (hold -13.2 ps at FF on 16 vertex SRAM write-data inputs) and `electrical` (one pin at 321.0 ps against 320), every other check passes | `runs/signoff.rst` (eighth run; ninth run from an empty build folder; tenth run; eleventh run) | 33df5ec (flow of dbc0d32), ddf094d; 36af87a |
| Core clock at the slow corner | 1.25 ns | sign-off (sixth to eighth runs): setup +26.8 ps in `func` at SS, +232.4 ps at TT, +313.5 ps at FF (the SRAMs' timing views are typical only); OpenROAD's extraction on the same database: +26.84 ps | `runs/signoff.rst`, `runs/routing.rst` | eddcaa3 (flow and run) |
| Hold | no violation | sign-off (seventh and eighth runs): +9.6 ps at SS, +7.9 ps at TT, +5.0 ps at FF, in `func` and `shift`, after 20 threshold-voltage swaps on the routed database (the sixth run's -1.7 ps at FF mended) | `runs/signoff.rst`, `runs/routing.rst` | dbc0d32, 33df5ec |
| Detailed routing | no violation | 0 router and 0 antenna violations (tenth run); sign-off's `routing`, `drc` (sampled windows) and `lvs` pass (sixth to eighth runs) | `runs/routing.rst`, `runs/signoff.rst` | eddcaa3, 33df5ec |
| Clock slew | at most 60 ps | 55.0 ps at TT, sign-off (sixth to eighth runs), with each SRAM clock pin on a slow leaf given a buffer of its own by the ECO stage | `runs/signoff.rst` | eddcaa3, 33df5ec |
| Reorder loop in one cycle | no exception, report at both corners | signed-off RTL: 1,110 endpoints, worst setup +179.3 ps (slow) / +649.0 ps (fast), hold +68.7 / +29.7 ps, no exception (`make report-reorder-loop` on the final database with extracted parasitics); head RTL: the wake-up starts at a register (proved by `make formal`), and the loop is off the list of misses at placement and global routing (placed WNS +25.5 ps over the whole block) | `runs/signoff.rst` (sixth to eighth runs); `runs/back_end.rst` (twenty-first run) | eddcaa3, 33df5ec; 5ddec42 |
| Size | about 50,000 placed cells | signed-off RTL: 121,204 synthesized (the flow's count; sign-off counts 121,199), 135,533 placed in the final database, with about 2,500 clock-tree buffers and 9,700 hold buffers; head RTL: 132,606 synthesized, 29,018 scan flip-flops, 148,047 logic cells in the final database (twenty-second run) | `runs/signoff.rst`, `runs/routing.rst`, `runs/back_end.rst` | eddcaa3; 9a693b0, 36af87a |
| Throughput at N = 4 (`bench_cycles_per_pixel`) | at most 6.0 | 4.565 (5.437 on the signed-off RTL) | `runs/lanes.rst`; `signoff run --only lock,design,bench,mutants,coverage` | 8c91941, 9a693b0 (48a220e) |
| Group cost of row R1 | max(8, 3*ceil(E/LANES)) cycles | met by every group shape at N = 1 to 12 and one to three lanes in the back-end unit test; 8.0, 12.0, 18.0 and 48.0 cycles a fully covered quad at N = 1, 3, 4 and 12 in the bench (the signed-off RTL: 15, 30, 21 and 48) | `runs/lanes.rst` | 8c91941 |
| Issue rate under back-to-back fills (`bench_issues_per_cycle`) | at least 1.0 | 1.0 (16 issues in 16 cycles) | `runs/lanes.rst` | 48a220e, 8c91941 |
| SLVT share | at most 25% | 11.50% of the logic cells (15,587 of 135,533) on the final database (`make check-vt`) | `runs/signoff.rst` (sixth to eighth runs) | eddcaa3, 33df5ec |
| Outline | 1.6:1 at 56% starting utilization | signed-off RTL: 252.8 x 157.7 um core from the synthesized area; head RTL: 265.6 x 164.2 um, `u_vertex1` in the north-east corner | `runs/placement_lanes3.rst`, `runs/back_end.rst` | b33f1b0; 5ddec42 |
| Static IR drop | at most 2% a rail | 0.55% (3.87 mV) at sign-off (sixth to eighth runs), at the workload's 78.1 mW at the typical corner; 8.32% (VDD) is the placement estimate at the slow corner with a uniform activity of 0.2 | `runs/power_grid.rst`, `runs/signoff.rst` | eddcaa3, 33df5ec |
| Coverage | 90% of lines and branches | 100% of 1,296 lines and 604 branches, 4 exclusions | `doc/verification.rst` | 7c5bd1c |

## What is closed and what is open

Closed on the signed-off RTL (on the head RTL the bench, coverage, the mutant bar and the unit
tests pass again, and the layout is open): the specification and interface documents, the bit-exact reference model and its vectors, the two
Murphi models of the fill protocol, the full RTL with all five SRAMs, the testbench (eleven
runs, all passing, with full coverage and the mutant bar met), the
constraints for `func` and `shift`, and the flow from synthesis through clock trees, timing
repair at both corners, global routing with no overflow, detailed routing finished by the ECO
stage with no router or antenna violation, fill, the final database, the GDS, routed timing and
the hand-off views. In the ninth run every stage was rebuilt from an empty build folder on
commit c3156cb (3 h 22 min to the ECO database on this machine). In the tenth run, `make
signoff` on commit eddcaa3 reran the changed ECO stage (1 h 56 min) and ran sign-off on its
database (sixth sign-off run, `runs/signoff.rst`): every check but `slack` passed, `clocks` (55.0 ps of
clock slew at TT) among them. `make signoff` on commit dbc0d32 then added 20 threshold-voltage
swaps on the routed database (`flow/eco_vt.tcl`, no new wires) for the sixth run's hold misses
at FF. The seventh sign-off run on that final database failed only on the one pending row that
it had read at its start for those misses, which was then removed, and the eighth, `make
signoff` of commit 33df5ec on the same database with `signoff/pending` empty, gave SIGNOFF PASS
(28 passed; frozen, antenna, rebuilt, levels, faults and record not applicable;
`runs/signoff.rst`). In the eleventh run, `make signoff` of the same commit on a fresh clone with
an empty build folder built every stage in 4 h 18 min, to a synthesized netlist, ECO database
and final database equal to the byte to those that the eighth run read (`runs/routing.rst`),
and its sign-off run, the ninth, gave SIGNOFF PASS as well. In the twelfth run, `make signoff`
of commit ddf094d reran the ECO stage, whose script had changed, to the same database, and its
sign-off run, the tenth, gave SIGNOFF PASS; `tests/run_signoff.sh`, whose count of a PASS was
corrected in commit c9cbd99, ended it with 13 passed and 0 failed. The project's own checks
passed on the same database, each with its fault: floorplan and scan targets, SLVT share, the
reorder loop at both corners on extracted parasitics, the four-state reset simulation and the
scan flush of every chain of the final netlist. `make ci` passed on a clean clone of commit
5e84fdd with an empty HOME on this machine (10 passed, 0 failed, 21 minutes, beside the tenth
sign-off run), `.ci/run` on a clean clone of commit 953c13a (10 passed, 0 failed, 28 minutes), and on clean
clones of commit 9a693b0, the head RTL with its proof, of commit 5ddec42 (11 passed, 0 failed,
19 and 20 minutes), of commit 95cbb63 (11 passed, 0 failed, 34 minutes beside the route stage)
and of commit a25ec95, the head flow with the hold ECO stage (11 passed, 0 failed, 20 minutes,
beside the eleventh sign-off run).

Open (each sign-off failure is a row of `signoff/pending`):

- The head RTL (twenty-second run, flow of commit 36af87a, `runs/back_end.rst`) is routed with
  no router violation and fails two sign-off checks (eleventh sign-off run, `runs/signoff.rst`):
  `slack`, hold -13.2 ps at FF on 16 write-data inputs of the vertex SRAMs (88.2 ps in all), in
  `func` and `shift`; and `electrical`, one pin (`_225602_/A1`) at 321.0 ps against the 320 ps
  slew limit at SS, behind a BUFx2 that is already SLVT, so a threshold-voltage swap cannot
  mend it. Both are rows of `signoff/pending`. The hold ECO stage of commit a25ec95 is the fix
  for the first: in scratch sessions on this run's databases its repair found the missing
  endpoints (64 on the ECO database, 72 buffers; 20 after the swaps, 24 buffers), but its route
  has not run to the end, and the slew pin has no fix in the flow yet. The ECO stage's script
  changed in that commit, and the build folder lost its ECO database (`runs/back_end.rst`), so
  the next `make signoff` reruns the ECO stage (about 1 h 50 min), the new stage, the swaps and
  sign-off (about one hour); from an empty build folder it is about 5 h 30 min on this machine.
  Until it passes, the signed-off figures above stay those of the twelfth run.
- The ECO stage's retry after DRT-1231 (a pin with no access point) now reads the pins from the
  router's kept output, since the error that reaches Tcl holds only its code (commit ddf094d).
  No ECO run has reached it; its parsing was run only in a scratch Tcl session against a
  made-up router message. A last ECO with new buffers after the ECO stage stopped with
  DRT-1231 on untouched cells in each attempt and was never in the chain; the threshold-voltage
  swaps took its place, and the stage is removed (`runs/routing.rst`). The remedy in the sign-off
  command's notes, a second route with the named nets' wires destroyed too, is what the retry
  does; in that stage it got past each named cell but stopped on the next. The notes' other way,
  destroying every wire and keeping the guides, was not tried.
- The block is 2.4 times the planned 50,000 cells at every lane count (`runs/synthesis.rst`,
  `runs/lanes.rst`), and the new back end brings it to 2.7 times (132,606 synthesized cells).
  Most of the excess is flip-flops: 29,018 scan flip-flops against the plan's 10,000.
- `LANES` is 3, not the count nearest 50,000 cells (that would be 1), because only three lanes
  meet the throughput goal (`runs/lanes.rst`).
- The outline derived from the new RTL is 9% larger than the one frozen with the earlier RTL,
  since the flow derives it from the synthesized area at 56%; the frozen outline was not kept.
- The mutant check passes with one mutant to spare (27 of 30 over all modules, bar 26; 19 of 20
  in control logic), in CI on clean clones of commits 953c13a and 9a693b0. The survivors 0, 5 and 91 change
  nothing at the ports, and 27 in the reciprocal is shown equivalent by a unit sweep
  (`runs/mutants.rst`).
- At power-on the core has no guard against the register domain's unknown handshake, so the
  interface requires `rst_core_n` to stay low until `rst_reg_n` has been low for four `clk_reg`
  cycles (`tests/sim/README.rst`).
- The stages before routing read the SDC ahead of their parasitic estimates, so their port
  budgets count from a clock pin chosen without wires; the ECO stages repair on the extracted
  wires, so this was left as it is.
- The port-register skew and insertion delay are left to the sign-off command's clocks check,
  which measures them (port skew 41 ps, clock latency 404 ps at SS in the sixth to eighth runs), so the
  project has no script of its own for them.

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which judges every
check), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`),
Python 3, jemalloc (Debian's `libjemalloc2`) for the detailed router, SymbiYosys (`sby`) with
Yices for `make formal`, and `rumur` for `make model`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs (`tests/run_ci.sh`): sign-off of lock, design, bench, mutants and coverage; the flow through global placement with its checks and `signoff run --early`; the floorplan check and its fault; the unit tests; the vector check; the formal proof and its fault; the four-state reset check and its fault |
| `make place` | synthesis, floorplan, power grid, global placement with scan chains, and placement, each stage rebuilt only when its inputs change |
| `make gds` | the stages above, then the clock trees, repair, global and detailed routing, the ECO stage that finishes the route, the threshold-voltage swaps, the final database and the GDS |
| `make views` | the hand-off views in `build/aiu/views`: GDS, abstract LEF, Liberty at the slow and fast corners, netlist, SPEF and SDC |
| `make signoff` | every stage to GDS, `signoff run signoff/aiu.toml`, and the project's own scripts with their faults (`tests/run_signoff.sh`) |
| `make own-checks`, `make xcheck`, `make scan-flush` | the SLVT share and the reorder-loop report, the four-state reset simulation, and the scan flush of every chain |
| `make model` | runs the two Murphi models of the fill and reorder protocol |
| `make formal` | proves the reorder buffer's registered wake-up equal to the reduction it replaced, and sees the proof fail on a broken input |
| `make cases` | regenerates the test vectors in `tests/cases/` from the reference model |

## Documents

- `doc/specification.rst`: function, arithmetic and pipeline
- `doc/interface.rst`: ports, registers, protocols and resets
- `doc/units.rst`: unit boundaries and internal interfaces
- `doc/protocol_models.rst`: the Murphi models and what they decided
- `doc/verification.rst`: the test plan and the vector format
- `doc/design_review.rst`: the review table
- `runs/`: the table of runs and a record of each run that decided something
