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

## Targets and results

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock at the slow corner | 1.25 ns | +81.8 ps worst setup slack after placement (estimated parasitics, ideal clocks, 5% OCV, 38 ps uncertainty) | `runs/placement_lanes3.rst` | b33f1b0 |
| Reorder loop in one cycle | no exception | not among the 20 worst paths (more than 137 ps of slack) | `runs/placement_lanes3.rst` | b33f1b0 |
| Size | about 50,000 placed cells | 123,081 placed cells, 121,204 synthesized | `runs/placement_lanes3.rst` | b33f1b0 |
| Throughput at N = 4 (`bench_cycles_per_pixel`) | at most 6.0 | 5.437 | `runs/lanes.rst` | 48a220e |
| Issue rate under back-to-back fills (`bench_issues_per_cycle`) | at least 1.0 | 1.0 (16 issues in 16 cycles) | `runs/lanes.rst` | 48a220e |
| SLVT share | at most 25% | 12.9% of the synthesized cells | `runs/placement_lanes3.rst` | b33f1b0 |
| Outline | 1.6:1 at 56% starting utilization | 252.8 x 157.7 um core from the synthesized area | `runs/placement_lanes3.rst` | b33f1b0 |
| Static IR drop | at most 2% a rail | 2.66% (VDD) and 2.54% (VSS) estimated at placement with a uniform activity | `runs/placement_lanes3.rst` | b33f1b0 |

## What is closed and what is open

Closed at this stage: the specification and interface documents, the bit-exact reference model
and its vectors, the two Murphi models of the fill protocol, the full RTL with all five SRAMs,
the testbench (eleven runs, all passing, with the mutant bar met), the constraints for `func`
and `shift`, and the flow through placement, where setup timing at the slow corner is met. `make ci` passed
on a clean clone of commit cf4a8c8 in 13 min 40 s on this machine (8 passed, 0 failed: sign-off
of lock, design, bench and mutants, the flow through global placement with `signoff --early`,
both floorplan checks, the three unit tests and the vector check).

Open:

- Nothing is signed off. The clock trees, routing, GDS and a whole `signoff run` have not run.
- The block is 2.4 times the planned 50,000 cells at every lane count (`runs/synthesis.rst`,
  `runs/lanes.rst`). Most of the excess is flip-flops: 24,546 against the plan's 10,000.
- `LANES` is 3, not the count nearest 50,000 cells (that would be 1), because only three lanes
  meet the throughput goal (`runs/lanes.rst`).
- A group costs at least about 15 to 21 cycles, so the cost 3*ceil(E/LANES) of the design
  review's row R1 holds at N = 4 and 12 but not at N = 1 and 3. The back-end unit test lists
  the 17 group shapes that miss it (`tests/unit/fp/listed_misses.txt`).
- The placement estimate of the static drop is above 2% (`runs/power_grid.rst`).
- The mutant check passes at exactly its bar (26 of 30 over all modules). Four survivors change
  nothing at the ports, and two in the reciprocal are not yet analyzed (`runs/mutants.rst`).

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which judges every
check), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`),
Python 3, and `rumur` for `make model`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs (`tests/run_ci.sh`): sign-off of lock, design, bench and mutants; the flow through global placement with its checks and `signoff run --early`; the floorplan check and its fault; the unit tests; the vector check |
| `make place` | synthesis, floorplan, power grid, global placement with scan chains, and placement, each stage rebuilt only when its inputs change |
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
