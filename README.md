# Indigirka-AIU

Indigirka-AIU is the deferred attribute interpolator with visibility-buffer resolve of one mobile
GPU shader core. The rasterizer fills a 32x32-sample tile with triangle IDs. The block walks the
tile by quad, fetches each triangle's vertices over a 128-bit AXI4 read port, recomputes
perspective-correct barycentrics for every pixel, interpolates up to twelve FP32 scalars and
forms a texture LOD. It is delivered as one flat ASAP7 macro, `aiu`, at 800 MHz, with five SRAM
macros.

The layout picture and the measured figures are added as the runs that make them land.

## Targets and results

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Core clock, slow corner | 1.25 ns | not measured yet | |
| Placed cells | about 50,000 | not measured yet | |
| Throughput at N = 4 (`bench_cycles_per_pixel`) | at most 6.0 | not measured yet | |
| Issue rate under back-to-back fills (`bench_issues_per_cycle`) | at least 1.0 | not measured yet | |
| SLVT share | at most 25% | not measured yet | |
| Static IR drop | at most 2% a rail | not measured yet | |

## Status

Nothing is signed off. The design is in its trial netlist phase.

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which judges every
check), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3, and `rumur` for `make model`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs |
| `make model` | runs the two Murphi models of the fill and reorder protocol |
| `make cases` | regenerates the test vectors in `tests/cases/` from the reference model |

## Documents

- `doc/specification.rst`: function, arithmetic, pipeline, floorplan and clocking
- `doc/interface.rst`: ports, registers, protocols and resets
- `doc/units.rst`: unit boundaries and internal interfaces
- `doc/design_review.rst`: the review table
- `doc/verification.rst`: the test plan
- `runs/`: the table of runs and a record of each run that decided something
