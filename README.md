# Indigirka-AIU

Indigirka-AIU is the deferred attribute interpolator with visibility-buffer resolve of one mobile
GPU shader core. The rasterizer fills a 32x32-sample tile with triangle IDs. The block walks the
tile by quad, fetches each triangle's vertices over a 128-bit AXI4 read port, recomputes
perspective-correct barycentrics for every pixel, interpolates up to twelve FP32 scalars in three
lanes and forms a texture LOD. It is one flat ASAP7 macro, `aiu`, at 800 MHz, with five SRAM
macros.

![Routed layout of the sixth run's trial route, flow of commit 62beafb](runs/routed.png)

The routed layout of the sixth run's trial route (`runs/routing.rst`, flow of commit 62beafb,
two router iterations, no ECO): tile SRAMs on the west edge with the rasterizer pins between them,
the index SRAM on the south edge, the vertex SRAMs on the north edge, half-density channels
(hatched) at each SRAM's pin edge and the 70% screen (hatched) over the reorder buffer north of
`u_tile0`, and the signal wires by layer (supply grid and cell outlines left out). The placed
layout is `runs/placed.png` (run `runs/placement_lanes3.rst`, commit b33f1b0).

The design is not signed off. The RTL is frozen at commit 48a220e, with a core of 252.828 x
157.680 um (39,866 um2) in a die of 257.148 x 162.000 um (41,658 um2), as the specification's
section Floorplan derives.

## Targets and results

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock at the slow corner | 1.25 ns | sign-off (third run): setup +27.6 ps in `func` at SS on the sixth run's trial route (routed ECO not applied; the SRAMs' timing views are typical only). OpenROAD's extraction on the same database (`make timing`, SPEF read back): +27.60 ps | `runs/signoff.rst`, `runs/routing.rst` | 62beafb (flow and run) |
| Hold | no violation | sign-off (third run): -16.7 ps at SS and -6.3 ps at TT (`scan_in[6]` to a scan input, 2 endpoints) and -16.1 ps at FF (9 endpoints, `u_front.u_gather` to `u_front.u_reorder`), in `func` and `shift`; routed ECO not applied | `runs/signoff.rst` | 62beafb |
| Detailed routing | no violation | 0 router and 0 antenna violations after the ECO stage's passes (eighth run, not yet read by sign-off); sign-off (third run, on the sixth run's trial route of 4,806 router violations): 172 shorts, 7 DRC rules failing in the sampled windows | `runs/routing.rst`, `runs/signoff.rst` | 9ef7fea (eighth run), 62beafb (sign-off) |
| Reorder loop in one cycle | no exception, report at both corners | 1,110 endpoints, worst setup +179.7 ps (slow) / +649.1 ps (fast), hold +68.7 / +29.7 ps, no exception (`make report-reorder-loop` on the final database with extracted parasitics) | `runs/signoff.rst` | 62beafb |
| Size | about 50,000 placed cells | 121,204 synthesized; 135,482 placed at global route (sixth run), with about 2,500 clock-tree buffers and 9,700 hold buffers | `runs/routing.rst` | 62beafb |
| Throughput at N = 4 (`bench_cycles_per_pixel`) | at most 6.0 | 5.437 | `runs/lanes.rst` | 48a220e |
| Issue rate under back-to-back fills (`bench_issues_per_cycle`) | at least 1.0 | 1.0 (16 issues in 16 cycles) | `runs/lanes.rst` | 48a220e |
| SLVT share | at most 25% | 11.50% of the logic cells (15,583 of 135,482) on the final database (`make check-vt`) | `runs/signoff.rst` | 62beafb |
| Outline | 1.6:1 at 56% starting utilization | 252.8 x 157.7 um core from the synthesized area, frozen | `runs/placement_lanes3.rst` | b33f1b0 |
| Static IR drop | at most 2% a rail | 0.54% on VDD (3.79 mV) and 3.87 mV on VSS at sign-off (third run), at the workload's 78.1 mW at the typical corner, on the sparser grid (M5 at 2.7 um, one-cut stacks, M3 patches on the track); 8.32% (VDD) is the placement estimate at the slow corner with a uniform activity of 0.2 | `runs/power_grid.rst`, `runs/signoff.rst` | 62beafb |
| Coverage | 90% of lines and branches | 100% of 1,296 lines and 604 branches, 4 exclusions | `doc/verification.rst` | 7c5bd1c |

## What is closed and what is open

Closed: the specification and interface documents, the bit-exact reference model and its
vectors, the two Murphi models of the fill protocol, the full RTL with all five SRAMs (frozen),
the testbench (eleven runs, all passing, with full coverage and the mutant bar met), the
constraints for `func` and `shift`, and the flow from synthesis through clock trees, timing
repair at both corners, global routing with no overflow, detailed routing, fill, the final
database, the GDS, routed timing and the hand-off views. `signoff run signoff/aiu.toml` ran
in both modes at SS, TT and FF on the routed database of the sixth run's trial route (flow of
commit 62beafb, two router iterations, routed ECO not applied; third run in `runs/signoff.rst`):
lock, size, structure, design, placement, equiv, grid, bench, crossings, coverage, rtl,
parasitics, corners, macros, gatesim, power, constrained, exceptions, sdc, ir and mutants pass;
`lvs`, `electrical`, `slack`, `drc`, `clocks` and `routing` are open (rows of `signoff/pending`),
so the verdict is SIGNOFF OPEN. The project's own checks passed on the same database, each with its fault:
floorplan and scan targets, SLVT share, the reorder loop at both corners on extracted
parasitics, the four-state reset simulation and the scan flush of every chain of the final
netlist. `make ci` passed on a clean clone of commit 62beafb with an empty HOME (10 passed, 0
failed), run at the lowest priority beside the sixth run's detailed router, which stretched it to
about two hours (the mutants alone took 7,370 s; about 28 minutes beside a flow run on eight
threads at commit 2a89d31). It passed again on a clean clone of commit 23449af with the machine
otherwise idle (10 passed, 0 failed, about 37 minutes), and on a clean clone of commit 9ef7fea on
the replaced machine, with an empty HOME, at the lowest priority beside the eighth run's ECO stage
(10 passed, 0 failed, about 41 minutes).

Open (each sign-off failure is a row of `signoff/pending`):

- Nothing is signed off. The routed database is a trial route: the detailed router stops after
  two iterations (`ROUTE_ITERATIONS=1`), because at 60 to 80 minutes an iteration it does not
  reach zero within a session. In the sixth run (flow of commit 62beafb) the supply stacks' M3
  patches are cut to the track width and a 70% screen lies over the reorder buffer; the router
  then left 4,806 violations after two iterations, against 7,624 in the fifth run, with the
  markers against the supply down from 2,082 to 164 and those in the hot spot between the tile
  SRAMs from 1,968 to 557. What remains is mostly M2 end-of-line keep-outs between signal wires,
  spread over the core (`runs/routing.rst`). Sign-off (third run, on this route): `lvs` has 172
  shorts (233 in the second run), VDD and VSS to signal nets among them, and `drc` 7 rules in the
  sampled windows (68 M4.S.2 and 15 V4 spacing the most), and `routing` 28 of 32 items
  (3,296 violations in its list, 13,788 in the first run).
- The route is finished but not yet signed off. Since commit 9ef7fea the ECO stage repairs
  timing on the extracted wires and then finishes the route itself, in the router's passes over
  its violations. In the eighth run (every stage rebuilt on the replaced machine, flow of commit
  9ef7fea) its repair took hold from -16.06 to +5.36 ps with setup at +27.60 ps in the functional
  mode (OpenROAD's extraction, before the reroute), moved 8 clock leaf buffers to their sinks,
  and its passes took the route from 4,952 violations to none, with no antenna violation, in
  2 h 19 min (`runs/routing.rst`). The session ended before the final database, the GDS and a
  sign-off run on this route, so the sign-off figures below are still the third run's, on the
  sixth run's trial route.
- `slack` and `electrical` in the third sign-off run, with the routed ECO not applied: setup
  passes (+27.6 ps at SS), hold misses by 16.7 ps at SS and 6.3 ps at TT (`scan_in[6]` to a scan
  input, 2 endpoints) and by 16.1 ps at FF (9 endpoints into `u_front.u_reorder`), and 20 pins
  have up to 0.335 ns of slew against 0.32.
- `clocks`: 66.2 ps of clock slew at TT (limit 60) at 14 pins of the gated branch of
  `u_back.u_attributes.g_scalar[9]` (85.9 ps at `g_scalar[8]` in the first run): a gated leaf
  whose sinks lie far from their driver. The flow has not changed the tree for it.
- `make signoff` has not run to its end in one session. From an empty build folder on this
  machine (eighth run, flow of commit 9ef7fea) the stages to global routing took 52 minutes, the
  route stage's two router iterations 106 minutes and the ECO stage 148 minutes; a sign-off run
  takes about 2 h 10 min more, about seven and a half hours in all.
- The block is 2.4 times the planned 50,000 cells at every lane count (`runs/synthesis.rst`,
  `runs/lanes.rst`). Most of the excess is flip-flops: 24,546 against the plan's 10,000.
- `LANES` is 3, not the count nearest 50,000 cells (that would be 1), because only three lanes
  meet the throughput goal (`runs/lanes.rst`).
- A group costs at least about 15 to 21 cycles, so the cost 3*ceil(E/LANES) of the design
  review's row R1 holds at N = 4 and 12 but not at N = 1 and 3. The back-end unit test lists
  the 17 group shapes that miss it (`tests/unit/fp/listed_misses.txt`).
- The mutant check passes at exactly its bar (26 of 30 over all modules). Four survivors change
  nothing at the ports, and two in the reciprocal are shown equivalent by a unit sweep
  (`runs/mutants.rst`).
- At power-on the core has no guard against the register domain's unknown handshake, so the
  interface requires `rst_core_n` to stay low until `rst_reg_n` has been low for four `clk_reg`
  cycles (`tests/sim/README.rst`).
- The port-register skew and insertion delay are left to the sign-off command's clocks check,
  which measures them, so the project has no script of its own for
  them.

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which judges every
check), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`),
Python 3, jemalloc (Debian's `libjemalloc2`) for the detailed router, and `rumur` for
`make model`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs (`tests/run_ci.sh`): sign-off of lock, design, bench, mutants and coverage; the flow through global placement with its checks and `signoff run --early`; the floorplan check and its fault; the unit tests; the vector check; the four-state reset check and its fault |
| `make place` | synthesis, floorplan, power grid, global placement with scan chains, and placement, each stage rebuilt only when its inputs change |
| `make gds` | the stages above, then the clock trees, repair, global and detailed routing, the final database and the GDS |
| `make views` | the hand-off views in `build/aiu/views`: GDS, abstract LEF, Liberty at the slow and fast corners, netlist, SPEF and SDC |
| `make signoff` | every stage to GDS, `signoff run signoff/aiu.toml`, and the project's own scripts with their faults (`tests/run_signoff.sh`) |
| `make own-checks`, `make xcheck`, `make scan-flush` | the SLVT share and the reorder-loop report, the four-state reset simulation, and the scan flush of every chain |
| `make model` | runs the two Murphi models of the fill and reorder protocol |
| `make cases` | regenerates the test vectors in `tests/cases/` from the reference model |

## Documents

- `doc/specification.rst`: function, arithmetic and pipeline
- `doc/interface.rst`: ports, registers, protocols and resets
- `doc/units.rst`: unit boundaries and internal interfaces
- `doc/protocol_models.rst`: the Murphi models and what they decided
- `doc/verification.rst`: the test plan and the vector format
- `doc/design_review.rst`: the review table
- `runs/`: the table of runs and a record of each run that decided something
