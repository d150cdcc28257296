# Indigirka-AIU

Indigirka-AIU is the deferred attribute interpolator with visibility-buffer resolve of one mobile
GPU shader core. The rasterizer fills a 32x32-sample tile with triangle IDs. The block walks the
tile by quad, fetches each triangle's vertices over a 128-bit AXI4 read port, recomputes
perspective-correct barycentrics for every pixel, interpolates up to twelve FP32 scalars in three
lanes and forms a texture LOD. It is one flat ASAP7 macro, `aiu`, at 800 MHz, with five SRAM
macros.

![Placed layout at commit b33f1b0](runs/placed.png)

The placed layout (run `runs/placement_lanes3.rst`, commit b33f1b0): tile SRAMs on the west
edge with the rasterizer pins between them, the index SRAM on the south edge, the vertex SRAMs
on the north edge, and half-density channels (hatched) at each SRAM's pin edge.

The design is not signed off. The RTL is frozen at commit 48a220e, with a core of 252.828 x
157.680 um (39,866 um2) in a die of 257.148 x 162.000 um (41,658 um2), as the specification's
section Floorplan derives.

## Targets and results

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock at the slow corner | 1.25 ns | -12.9 ps worst setup slack at global route, TNS -18.8 ps (a clock-gate enable); +33.5 ps after the clock tree (estimated parasitics, propagated clocks, 5% OCV, 38 ps uncertainty) | `runs/routing.rst` | c8b45f4 |
| Hold at the fast corner | no violation | -17.3 ps at global route (a scan input); +8.7 ps after the clock tree | `runs/routing.rst` | c8b45f4 |
| Reorder loop in one cycle | no exception, report at both corners | 1,110 endpoints, worst setup +211.7 ps (slow) / +671.4 ps (fast), hold +68.0 / +29.4 ps, no exception (`make report-reorder-loop` on the globally routed database, parasitics estimated from placement) | `runs/routing.rst` | f9d2fb4 |
| Size | about 50,000 placed cells | 121,204 synthesized; 135,896 placed at global route, of which 2,538 are clock-tree buffers and 10,100 hold buffers | `runs/routing.rst` | c8b45f4 |
| Throughput at N = 4 (`bench_cycles_per_pixel`) | at most 6.0 | 5.437 | `runs/lanes.rst` | 48a220e |
| Issue rate under back-to-back fills (`bench_issues_per_cycle`) | at least 1.0 | 1.0 (16 issues in 16 cycles) | `runs/lanes.rst` | 48a220e |
| SLVT share | at most 25% | 11.46% of the logic cells (15,580 of 135,896) on the globally routed database (`make check-vt`) | `runs/routing.rst` | f9d2fb4 |
| Outline | 1.6:1 at 56% starting utilization | 252.8 x 157.7 um core from the synthesized area, frozen | `runs/placement_lanes3.rst` | b33f1b0 |
| Static IR drop | at most 2% a rail | 3.29% (VDD) and 3.08% (VSS) estimated at placement with a uniform activity of 0.2 | `runs/routing.rst` | 15b3a21 |
| Coverage | 90% of lines and branches | 100% of 1,296 lines and 604 branches, 4 exclusions | `doc/verification.rst` | 7c5bd1c |

## What is closed and what is open

Closed: the specification and interface documents, the bit-exact reference model and its
vectors, the two Murphi models of the fill protocol, the full RTL with all five SRAMs (frozen),
the testbench (eleven runs, all passing, with full coverage and the mutant bar met), the
constraints for `func` and `shift`, and the flow from synthesis through clock trees, timing
repair at both corners and global routing with no overflow. Sign-off's logic and function
checks passed on the netlist after the clock tree of the flow at commit 15b3a21, with the bench
of commit dadf3e6 (size, structure, equivalence, RTL match, crossings, and the bench on the
synthesized and the tree netlists from four starts each). `make ci` passed on a clean clone of commit a465350 with an empty HOME (10
passed, 0 failed, 22 minutes beside a flow run on eight threads).

Open:

- Nothing is signed off. Detailed routing has not finished: its first iteration ends with about
  64,000 violations, and the run did not end within the session, so there is no routed
  database, GDS, routed timing or picture, and `signoff run` has not run on a routed design.
  `signoff/pending` is therefore not yet filled from a full run (`runs/routing.rst`).
- At global route setup misses by 12.9 ps (TNS -18.8 ps) and hold by 17.3 ps. They are for the
  routed ECO stage (`flow/eco.tcl`, not yet run).
- The block is 2.4 times the planned 50,000 cells at every lane count (`runs/synthesis.rst`,
  `runs/lanes.rst`). Most of the excess is flip-flops: 24,546 against the plan's 10,000.
- `LANES` is 3, not the count nearest 50,000 cells (that would be 1), because only three lanes
  meet the throughput goal (`runs/lanes.rst`).
- A group costs at least about 15 to 21 cycles, so the cost 3*ceil(E/LANES) of the design
  review's row R1 holds at N = 4 and 12 but not at N = 1 and 3. The back-end unit test lists
  the 17 group shapes that miss it (`tests/unit/fp/listed_misses.txt`).
- The placement estimate of the static drop is 3.29% on VDD and 3.08% on VSS, above 2%, with a
  uniform activity (`runs/power_grid.rst`, `runs/routing.rst`).
- The mutant check passes at exactly its bar (26 of 30 over all modules). Four survivors change
  nothing at the ports, and two in the reciprocal are shown equivalent by a unit sweep
  (`runs/mutants.rst`).
- At power-on the core has no guard against the register domain's unknown handshake, so the
  interface requires `rst_core_n` to stay low until `rst_reg_n` has been low for four `clk_reg`
  cycles (`tests/sim/README.rst`).
- The port-register skew and insertion delay are left to the sign-off command's clocks check,
  which measures them, so the project has no script of its own for them.

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which judges every
check), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`),
Python 3, and `rumur` for `make model`.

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
