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

The signed-off design is the RTL before commit de41df4, laid out in the twelfth run: the tenth
sign-off run, at the end of `make signoff` of commit ddf094d, gave SIGNOFF PASS with 28 checks
passed and six not applicable (`runs/signoff.rst`). That RTL was frozen at commit 48a220e, with
a core of 252.828 x 157.680 um (39,866 um2) in a die of 257.148 x 162.000 um (41,658 um2).

**The RTL at the head of this branch (that of commit 5909e9c) is not signed off and has no final
database.** Since the signed-off RTL it has a back end that meets the group cost of the design
review's row R1 (`runs/lanes.rst`), the reorder loop's registered wake-up (proved by `make
formal`), and two repairs with their bench tests: an index fill that ends with an error clears
both valid bits of its pair (`index_refill`), and the tile store computes the tile start exactly
from the quad in its port register and the transfer on the current edge, so `rast_ready` never
falls inside a tile while a configuration waits (`config_in_tile`). The floorplan derives a core
of 265.356 x 164.160 um (43,561 um2) at 56% from its synthesized area, with `u_vertex1` in the
north-east corner.

The latest layout run is the twenty-fourth (`runs/back_end.rst`), on the head RTL, from an empty
build folder. It placed the design (-44.6 ps on placement estimates, +29.33 ps after the trees),
global-routed it at +30.05 / -1.01 ps with no overflow, and its ECO stage read +50.33 / -17.03 ps
on the routed extraction, repaired to +50.33 / +5.16 ps on its estimates and finished the route
with no router or antenna violation in six passes (flow of commit 660a04a). The hold ECO stage
(flow of commit 1c3c941) read -25.66 ps of hold on its extraction, gave 27 clock-gate `SE` pins
over the slew limit a buffer of their own and inserted 74 hold buffers; its route, restarted
once in its session after a DRT-1231 stop, kept 124 router violations. A sign-off run on a final
database made straight from that route (the thirteenth) failed only on one port register's
skew and one clock pin's slew at TT (`clocks`) and on two pins 1 ps over the slew limit at SS
(`electrical`); every timing item of `slack`, `lvs`, `power`, `ir` and the sampled `drc`
windows passed. The clean-up route stage (commit 83e95d0, `make eco-clean`) then read the hold
ECO database in a router session of its own, made one named change for each of those misses,
and routed the 597 violations that the router counted afresh to none in two passes. On its
extraction five pins of one rerouted net stood up to 9.8 ps over the slew limit behind an SLVT
`INVx1`, so the slew stage of commit d3c7e97 (`make eco-slew`) resized that driver on the
extraction and routed its nets again. The fourteenth sign-off run (`make signoff` of commit 3899183) judged
the final database made with them: SIGNOFF FAIL, with 26 checks passed (among them
`electrical`, `slack`, `routing`, `lvs`, `drc`, `power` and `ir`) and `clocks` failed on one
clock pin's slew at TT, 65.3 ps against 60 (`runs/signoff.rst`). The figures below name the run and commit that
gave them.

## Targets and results

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record; back-end RTL before 75b93cd: eleventh sign-off run fails `slack` (hold -13.2 ps at FF on 16 vertex SRAM write-data inputs) and `electrical` (one pin at 321.0 ps against 320), every other check passes; head RTL: fourteenth sign-off run, on the final database after the clean-up route and slew stages, SIGNOFF FAIL: 26 passed, `clocks` failed on one clock pin at 65.3 ps against 60 at TT; `lock` not applicable in that checkout (`signoff lock` in the project's checkout passes) | `runs/signoff.rst` (eighth run; ninth run from an empty build folder; tenth, eleventh and fourteenth runs) | 33df5ec (flow of dbc0d32), ddf094d; 36af87a; 3899183 |
| Core clock at the slow corner | 1.25 ns | sign-off (sixth to eighth runs): setup +26.8 ps in `func` at SS, +232.4 ps at TT, +313.5 ps at FF (the SRAMs' timing views are typical only); OpenROAD's extraction on the same database: +26.84 ps | `runs/signoff.rst`, `runs/routing.rst` | eddcaa3 (flow and run) |
| Hold | no violation | sign-off (seventh and eighth runs): +9.6 ps at SS, +7.9 ps at TT, +5.0 ps at FF, in `func` and `shift`, after 20 threshold-voltage swaps on the routed database (the sixth run's -1.7 ps at FF mended); head RTL: `slack` 36 of 36 items passed in the fourteenth sign-off run, the worst input +2.41 ps on the flow's extraction | `runs/signoff.rst`, `runs/routing.rst`, `runs/back_end.rst` | dbc0d32, 33df5ec; 3899183 |
| Detailed routing | no violation | 0 router and 0 antenna violations (tenth run); sign-off's `routing`, `drc` (sampled windows) and `lvs` pass (sixth to eighth runs); head RTL: 0 router and 0 antenna violations after the slew stage (twenty-fourth run), `drc` and `lvs` pass in the fourteenth sign-off run, with `routing` (6 of 6) | `runs/routing.rst`, `runs/signoff.rst`, `runs/back_end.rst` | eddcaa3, 33df5ec; 3899183 |
| Clock slew | at most 60 ps | 55.0 ps at TT, sign-off (sixth to eighth runs), with each SRAM clock pin on a slow leaf given a buffer of its own by the ECO stage; head RTL: 65.3 ps at TT on one pin of 29,024 (fourteenth sign-off run, open) | `runs/signoff.rst` | eddcaa3, 33df5ec; 3899183 |
| Reorder loop in one cycle | no exception, report at both corners | signed-off RTL: 1,110 endpoints, worst setup +179.3 ps (slow) / +649.0 ps (fast), hold +68.7 / +29.7 ps, no exception (`make report-reorder-loop` on the final database with extracted parasitics); head RTL: the wake-up starts at a register (proved by `make formal`), and the loop is off the list of misses at placement and global routing (placed WNS +25.5 ps over the whole block) | `runs/signoff.rst` (sixth to eighth runs); `runs/back_end.rst` (twenty-first run) | eddcaa3, 33df5ec; 5ddec42 |
| Size | about 50,000 placed cells | signed-off RTL: 121,204 synthesized (the flow's count; sign-off counts 121,199), 135,533 placed in the final database, with about 2,500 clock-tree buffers and 9,700 hold buffers; back-end RTL before 75b93cd: 132,606 synthesized, 148,047 logic cells in the final database (twenty-second run); RTL of 75b93cd: 131,916 synthesized (twenty-third run); head RTL: 132,381 synthesized (twenty-fourth run), 29,018 scan flip-flops in each | `runs/signoff.rst`, `runs/routing.rst`, `runs/back_end.rst` | eddcaa3; 36af87a; 75b93cd; 5909e9c |
| Throughput at N = 4 (`bench_cycles_per_pixel`) | at most 6.0 | 4.565 (5.437 on the signed-off RTL) | `runs/lanes.rst`; `signoff run --only lock,design,bench,mutants,coverage` | 8c91941, 9a693b0 (48a220e) |
| Group cost of row R1 | max(8, 3*ceil(E/LANES)) cycles | met by every group shape at N = 1 to 12 and one to three lanes in the back-end unit test; 8.0, 12.0, 18.0 and 48.0 cycles a fully covered quad at N = 1, 3, 4 and 12 in the bench (the signed-off RTL: 15, 30, 21 and 48) | `runs/lanes.rst` | 8c91941 |
| Issue rate under back-to-back fills (`bench_issues_per_cycle`) | at least 1.0 | 1.0 (16 issues in 16 cycles) | `runs/lanes.rst` | 48a220e, 8c91941 |
| SLVT share | at most 25% | 11.50% of the logic cells (15,587 of 135,533) on the final database (`make check-vt`) | `runs/signoff.rst` (sixth to eighth runs) | eddcaa3, 33df5ec |
| Outline | 1.6:1 at 56% starting utilization | signed-off RTL: 252.8 x 157.7 um core from the synthesized area; head RTL: 265.4 x 164.2 um, `u_vertex1` in the north-east corner | `runs/placement_lanes3.rst`, `runs/back_end.rst` | b33f1b0; 5ddec42, 5909e9c |
| Static IR drop | at most 2% a rail at SS | 0.67% (VDD, 4.23 mV) and 0.65% (VSS, 4.11 mV) at SS with the workload's activity (76.7 mW), on the head RTL's final database (twenty-fourth run); the `ir` check passed in the thirteenth sign-off run | `runs/signoff.rst` (thirteenth run) | 1c3c941 (RTL of 5909e9c) |
| Coverage | 90% of lines and branches | 100% of 1,296 lines and 604 branches, 4 exclusions; head: 100% (no uncovered point, 899 counted, in CI) | `doc/verification.rst` | 7c5bd1c; c04934e |

## What is closed and what is open

Closed on the signed-off RTL: the specification and interface documents, the bit-exact
reference model and its vectors, the two Murphi models of the fill protocol, the full RTL with
all five SRAMs, the testbench with full coverage and the mutant bar met, the constraints for
`func` and `shift`, and the flow from synthesis through clock trees, repair at both corners,
global and detailed routing finished by the ECO stage, threshold-voltage swaps, fill, the final
database, the GDS, routed timing and the hand-off views; `make signoff` rebuilt every stage
from an empty build folder to the same databases and gave SIGNOFF PASS (`runs/signoff.rst`,
eighth to tenth sign-off runs), with the project's own checks and their faults passing on the
same database (floorplan and scan targets, SLVT share, the reorder loop at both corners, the
four-state reset simulation and the scan flush of every chain).

Closed on the head (commit 3899183, RTL of 5909e9c): `.ci/run` on a clean clone with an empty
HOME passed (11 passed, 0 failed, 47 minutes beside the fourteenth sign-off run): the bench
(twelve runs, sixteen items, with `index_refill`, `config_in_tile` and `config_in_gather`),
100% coverage, the mutant bar (27 of 30 over all modules, 18 of 20 in control logic), the unit
tests, the vector check, the formal proof, the four-state reset check and the flow through
global placement with its checks. The later commits change documents and records only. CI's
flow stops at global placement, so the ECO stages after routing (the clean-up route and slew
stages among them) are run only by `make gds` and `make signoff`.

Open (each failure of the last sign-off run is a row of `signoff/pending`):

- The head RTL is not signed off. The fourteenth sign-off run, on the twenty-fourth run's final
  database after the clean-up route and slew stages, gave SIGNOFF FAIL
  with 26 checks passed and `clocks` failed. One clock pin,
  `u_front.u_reorder.g_entry[13].g_group[2].group_slot[0]/CLK`, reads 65.3 ps of slew at TT
  against 60 (`clocks`, a row of `signoff/pending`). Its leaf net runs from that sink up to
  y = 114 um and back down to another sink; the clean-up route stage took the net's wire up and
  the router drew the same path again, so a new route does not mend it, and the next step is a
  buffer of its own for that sink, which needs one more routing stage. From an empty build
  folder `make signoff` takes about thirteen hours on this machine (stage times in `runs/back_end.rst`), longer than one working session.
- The clean-up route and slew stages name cells and nets of the twenty-fourth run's database:
  the clean-up route's three changes (`flow/eco_clean.tcl`) are each for one miss of the
  thirteenth sign-off run, and a name that is not in the design is printed and left. The slew
  stage and the threshold-voltage stage pull against each other on the vertex SRAMs' write
  data: the two inverters resized for slew (`_163264_`, `_163165_`) took SRAM inputs under hold
  as SLVT cells, and their LVT twins leave the worst of them at +2.41 ps on the flow's
  extraction; `slack` passed on the sign-off's own extraction.
- The hold ECO stage's own route kept 124 router violations after a retry in its session; the
  clean-up route stage, in a session of its own, counted 597 and routed them to none in two
  passes. The ECO routes need a full incremental pass over the chip (34 to 41 minutes) however
  small the change, and the router's peak memory was 44.6 to 47.2 GB, so no other large job
  can run beside one: a sign-off run started on the clean-up route's final database
  was stopped when it and the slew stage's router together filled the memory.
- The detailed router stops with DRT-1231 (a pin with no access point) on routed pins of cells
  that the ECO stages did not change: three times in the twenty-fourth run's hold ECO stage, on
  two `SE` pins and one `D` pin of scan flops (not in the clean-up route or slew stages); its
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
| `make gds` | the stages above, then the clock trees, repair, global and detailed routing, the ECO stage that finishes the route, the hold ECO stage, the clean-up route and slew stages, the threshold-voltage swaps, the final database and the GDS |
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
