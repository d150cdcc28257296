# Indigirka-AIU

Indigirka-AIU is the deferred attribute interpolator with visibility-buffer resolve of one mobile
GPU shader core. The rasterizer fills a 32x32-sample tile with triangle IDs. The block walks the
tile by quad, fetches each triangle's vertices over a 128-bit AXI4 read port, recomputes
perspective-correct barycentrics for every pixel, interpolates up to twelve FP32 scalars in three
lanes and forms a texture LOD. It is one flat ASAP7 macro, `aiu`, at 800 MHz, with five SRAM
macros.

![Routed layout of the head RTL's final database, twenty-fourth run, flow of commit f97fd4c](runs/routed_back_end.png)

The routed layout of the head RTL's final database (`runs/back_end.rst`, twenty-fourth run,
flow of commit f97fd4c, no router or antenna violation): the five SRAMs, the half-density
channels at their pin edges and the 70% screen over the reorder buffer (hatched), and the signal
wires by layer (supply grid and cell outlines left out). The earlier signed-off RTL's routed
layout is `runs/routed.png` (tenth run, `runs/routing.rst`), and a placed layout is
`runs/placed_back_end.png` (twenty-first run, commit 5ddec42).

**The RTL at the head of this branch (that of commit 5909e9c) is signed off.** The fifteenth
sign-off run, at the end of `make signoff` of commit f97fd4c, gave SIGNOFF PASS with 28 checks
passed and six not applicable (frozen, antenna, rebuilt, levels, faults, record), `lock` passed
among them (`runs/signoff.rst`). The final database is the twenty-fourth run's, from an empty
build folder through the ECO stages, carried on by the clean-up route, slew and clock sink
stages (`runs/back_end.rst`). Since the earlier signed-off RTL (that before commit de41df4,
twelfth run, tenth sign-off run) the head has a back end that meets the group cost of the design
review's row R1 (`runs/lanes.rst`), the reorder loop's registered wake-up (proved by `make
formal`), and two repairs with their bench tests: an index fill that ends with an error clears
both valid bits of its pair (`index_refill`), and the tile store computes the tile start exactly
from the quad in its port register and the transfer on the current edge, so `rast_ready` never
falls inside a tile while a configuration waits (`config_in_tile`). The floorplan derives a core
of 265.356 x 164.160 um (43,561 um2) at 56% from its synthesized area, with `u_vertex1` in the
north-east corner.

The twenty-fourth run placed the design (-44.6 ps on placement estimates, +29.33 ps after the
trees), global-routed it at +30.05 / -1.01 ps with no overflow, and its ECO stage finished the
route with no router or antenna violation (flow of commit 660a04a). The hold ECO stage (commit
1c3c941) inserted 74 hold buffers and kept 124 router violations. The clean-up route stage
(commit 83e95d0) made one named change for each miss of the thirteenth sign-off run and routed
the violations to none; the slew stage (commit d3c7e97) resized the one driver that that route
had left over the slew limit; and the clock sink stage (commit f97fd4c, `make eco-clock`) gave
the one clock pin that failed the fourteenth sign-off run (65.3 ps of slew at TT against 60) a
buffer of its own, which took it to 6.7 ps. The figures below name the run and commit that gave
them.

## Targets and results

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | head RTL (5909e9c): SIGNOFF PASS, 28 passed (`lock` among them); not applicable: frozen, antenna, rebuilt, levels, faults, record; fifteenth sign-off run, on the final database after the clean-up route, slew and clock sink stages. Earlier RTL (before de41df4): SIGNOFF PASS, 28 passed (eighth to tenth sign-off runs) | `runs/signoff.rst` (fifteenth run; eighth to tenth runs) | f97fd4c; 33df5ec (flow of dbc0d32), ddf094d |
| Core clock at the slow corner | 1.25 ns | head RTL: worst setup slack +50.2 ps (sign-off's `setup_slack_ns`, fifteenth run; `slack` 36 of 36 items passed); earlier RTL: +26.8 ps in `func` at SS, +232.4 ps at TT, +313.5 ps at FF (sixth to eighth runs; the SRAMs' timing views are typical only) | `runs/signoff.rst` | f97fd4c; eddcaa3 |
| Hold | no violation | head RTL: worst hold slack +2.4 ps (sign-off's `hold_slack_ns`, fifteenth run), at a vertex SRAM write-data input (+2.41 ps on the flow's extraction); earlier RTL: +9.6 ps at SS, +7.9 ps at TT, +5.0 ps at FF, in `func` and `shift` (seventh and eighth runs) | `runs/signoff.rst`, `runs/back_end.rst` | f97fd4c; dbc0d32, 33df5ec |
| Detailed routing | no violation | head RTL: 0 router and 0 antenna violations after the clock sink stage (twenty-fourth run); `routing` (6 of 6), `drc` (sampled windows) and `lvs` pass in the fifteenth sign-off run; earlier RTL: the same in the tenth run and the sixth to eighth sign-off runs | `runs/back_end.rst`, `runs/signoff.rst`, `runs/routing.rst` | f97fd4c; eddcaa3, 33df5ec |
| Clock slew | at most 60 ps | head RTL: 44.3 ps at TT, 0 of 29,024 clock pins over (fifteenth sign-off run); the pin at 65.3 ps in the fourteenth run reads 6.7 ps behind its own buffer. Port-register skew at SS: 60.2 ps against 62.5. Earlier RTL: 55.0 ps at TT (sixth to eighth runs) | `runs/signoff.rst` | f97fd4c; eddcaa3, 33df5ec |
| Reorder loop in one cycle | no exception, report at both corners | head RTL: the report at both corners passed on the final database in the fifteenth sign-off run's own scripts (`make report-reorder-loop`, 9 passed, and its fault), and the wake-up starts at a register (proved by `make formal`); earlier RTL: 1,110 endpoints, worst setup +179.3 ps (slow) / +649.0 ps (fast), hold +68.7 / +29.7 ps, no exception | `runs/signoff.rst` (fifteenth run; sixth to eighth runs) | f97fd4c; eddcaa3, 33df5ec |
| Size | about 50,000 placed cells | signed-off RTL: 121,204 synthesized (the flow's count; sign-off counts 121,199), 135,533 placed in the final database, with about 2,500 clock-tree buffers and 9,700 hold buffers; back-end RTL before 75b93cd: 132,606 synthesized, 148,047 logic cells in the final database (twenty-second run); RTL of 75b93cd: 131,916 synthesized (twenty-third run); head RTL: 132,381 synthesized (twenty-fourth run), 29,018 scan flip-flops in each | `runs/signoff.rst`, `runs/routing.rst`, `runs/back_end.rst` | eddcaa3; 36af87a; 75b93cd; 5909e9c |
| Throughput at N = 4 (`bench_cycles_per_pixel`) | at most 6.0 | 4.565 (5.437 on the signed-off RTL) | `runs/lanes.rst`; `signoff run --only lock,design,bench,mutants,coverage` | 8c91941, 9a693b0 (48a220e) |
| Group cost of row R1 | max(8, 3*ceil(E/LANES)) cycles | met by every group shape at N = 1 to 12 and one to three lanes in the back-end unit test; 8.0, 12.0, 18.0 and 48.0 cycles a fully covered quad at N = 1, 3, 4 and 12 in the bench (the signed-off RTL: 15, 30, 21 and 48) | `runs/lanes.rst` | 8c91941 |
| Issue rate under back-to-back fills (`bench_issues_per_cycle`) | at least 1.0 | 1.0 (16 issues in 16 cycles) | `runs/lanes.rst` | 48a220e, 8c91941 |
| SLVT share | at most 25% | head RTL: 11.55% of all 656,919 standard cells with taps, fill and decaps on the final database (`make check-vt`, fifteenth sign-off run); earlier RTL: 11.50% of the logic cells (15,587 of 135,533) | `runs/signoff.rst` (fifteenth run; sixth to eighth runs) | f97fd4c; eddcaa3, 33df5ec |
| Outline | 1.6:1 at 56% starting utilization | signed-off RTL: 252.8 x 157.7 um core from the synthesized area; head RTL: 265.4 x 164.2 um, `u_vertex1` in the north-east corner | `runs/placement_lanes3.rst`, `runs/back_end.rst` | b33f1b0; 5ddec42, 5909e9c |
| Static IR drop | at most 2% a rail at SS | 0.67% (VDD, 4.23 mV) and 0.65% (VSS, 4.11 mV) at SS with the workload's activity (76.7 mW), on the head RTL's final database (`ir` passed in the fifteenth sign-off run) | `runs/signoff.rst` (fifteenth run) | f97fd4c |
| Coverage | 90% of lines and branches | 100% of 1,296 lines and 604 branches, 4 exclusions; head: 100% (no uncovered point, 899 counted, in CI) | `doc/verification.rst` | 7c5bd1c; c04934e |

## What is closed and what is open

Closed on the earlier signed-off RTL (before commit de41df4): the specification and interface documents, the bit-exact
reference model and its vectors, the two Murphi models of the fill protocol, the full RTL with
all five SRAMs, the testbench with full coverage and the mutant bar met, the constraints for
`func` and `shift`, and the flow from synthesis through clock trees, repair at both corners,
global and detailed routing finished by the ECO stage, threshold-voltage swaps, fill, the final
database, the GDS, routed timing and the hand-off views; `make signoff` rebuilt every stage
from an empty build folder to the same databases and gave SIGNOFF PASS (`runs/signoff.rst`,
eighth to tenth sign-off runs), with the project's own checks and their faults passing on the
same database (floorplan and scan targets, SLVT share, the reorder loop at both corners, the
four-state reset simulation and the scan flush of every chain).

Closed on the head (RTL of commit 5909e9c, flow of commit f97fd4c): the fifteenth sign-off run
gave SIGNOFF PASS on the twenty-fourth run's final database, with the project's own scripts and
their faults passing on it in the same `make signoff` (13 steps: the hand-off views, floorplan
and scan targets, SLVT share, the reorder loop at both corners, the four-state reset simulation
and the scan flush of every chain, 8 of 8). `.ci/run` on a clean clone of commit f97fd4c with
an empty HOME passed (11 passed, 0 failed, 46.5 minutes beside that sign-off run): the bench
(twelve runs, sixteen items, with `index_refill`, `config_in_tile` and `config_in_gather`),
100% coverage, the mutant bar (27 of 30 over all modules, 18 of 20 in control logic), the unit
tests, the vector check, the formal proof, the four-state reset check and the flow through
global placement with its checks. The later commits change documents and records only. CI's
flow stops at global placement, so the ECO stages after routing are run only by `make gds` and
`make signoff`.

Open (`signoff/pending` has no row):

- The signed-off final database was made stage by stage as the clean-up route, slew and clock
  sink stages came in; no run from an empty build folder has been made with the flow of commit
  f97fd4c. From an empty build folder `make signoff` takes about fifteen and a half hours on this
  machine (stage times in `runs/back_end.rst`), longer than one working session.
- The clean-up route and clock sink stages name cells, nets and pins of the twenty-fourth run's
  database: the clean-up route's three changes (`flow/eco_clean.tcl`) are each for one miss of
  the thirteenth sign-off run, and the clock sink stage's buffer (`flow/eco_clock.tcl`) for the
  one miss of the fourteenth; a name that is not in the design is printed and left. The stage's
  log line prints the buffer's name as given (`clkbuf_sink_`), while `insert_buffer` appends a
  number to it (`clkbuf_sink_11496`). The buffer puts that register's clock 19.3 ps after its
  leaf's other sinks at the slow corner; the scan-shift hold into it read +21.05 ps at the fast
  corner on the flow's extraction. The port registers' skew at SS, 60.2 ps against 62.5, is the
  sign-off item nearest its limit. The slew
  stage and the threshold-voltage stage pull against each other on the vertex SRAMs' write
  data: the two inverters resized for slew (`_163264_`, `_163165_`) took SRAM inputs under hold
  as SLVT cells, and their LVT twins leave the worst of them at +2.41 ps on the flow's
  extraction; `slack` passed on the sign-off's own extraction.
- The hold ECO stage's own route kept 124 router violations after a retry in its session; the
  clean-up route stage, in a session of its own, counted 597 and routed them to none in two
  passes. The ECO routes need a full incremental pass over the chip (30 to 41 minutes) however
  small the change, and the router's peak memory was 44.6 to 47.2 GB, so no other large job
  can run beside one: a sign-off run started on the clean-up route's final database
  was stopped when it and the slew stage's router together filled the memory.
- The detailed router stops with DRT-1231 (a pin with no access point) on routed pins of cells
  that the ECO stages did not change: three times in the twenty-fourth run's hold ECO stage, on
  two `SE` pins and one `D` pin of scan flops (not in the clean-up route, slew or clock sink stages); its
  cause is not found. The ECO stages' retry
  takes up the nets of the named cell and starts the router again in the same session, at most
  three times. After the retry in the hold ECO stage the router's passes stopped working on the
  124 violations that it kept. Commit 1c3c941 takes up the nets of the first two named cells
  ahead of that stage's route, which is specific to that database; the two scan-enable nets it
  took up (43 and 59 pins) carry 21 of the 124 violations.
- The openroad process of the hold ECO stage ended twice right after hold repair (a segmentation
  fault, then `STA-0239 unsupported table order`) while CI ran beside it, and went through on the
  third try alone; the cause is not found, so that stage is best run with the machine otherwise
  idle.
- The block is 2.4 times the planned 50,000 cells at every lane count (`runs/synthesis.rst`,
  `runs/lanes.rst`), and the new back end brings it to 2.6 times (132,381 synthesized cells at
  the head). Most of the excess is flip-flops: 29,018 scan flip-flops against the plan's 10,000.
- `LANES` is 3, not the count nearest 50,000 cells (that would be 1), because only three lanes
  meet the throughput goal (`runs/lanes.rst`).
- The outline derived from the new RTL is 9% larger than the one frozen with the earlier RTL,
  since the flow derives it from the synthesized area at 56%; the frozen outline was not kept.
- The mutant check passes with one mutant to spare over all modules (27 of 30, at least 85%) at
  the head; in control logic 18 of 20 are caught (at least 70%). The survivors are 0, 5 and 27
  over all modules and 91 and 110 in control logic (`runs/mutants.rst`). Survivor 110
  (`u_front.u_gather.idle` stuck at 1) is probably equivalent, since another front-end unit is
  busy whenever the gather is; `config_in_gather`, written for it, passes on the mutant too, and
  a proof of the equivalence ran out of time undecided.
- At power-on the core has no guard against the register domain's unknown handshake, so the
  interface requires `rst_core_n` to stay low until `rst_reg_n` has been low for four `clk_reg`
  cycles (`tests/sim/README.rst`).
- The stages before routing read the SDC ahead of their parasitic estimates, so their port
  budgets count from a clock pin chosen without wires; the ECO stages repair on the extracted
  wires, so this was left as it is.
- The port-register skew and insertion delay are left to the sign-off command's clocks check,
  which measures them (port skew 41 ps, clock latency 404 ps at SS in the sixth to eighth runs),
  so the project has no script of its own for them.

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
| `make gds` | the stages above, then the clock trees, repair, global and detailed routing, the ECO stage that finishes the route, the hold ECO stage, the clean-up route, slew and clock sink stages, the threshold-voltage swaps, the final database and the GDS |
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
