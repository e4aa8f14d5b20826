# Garret-GEMM

Garret-GEMM is a 4-bit outlier-victim-pair (OVP) matrix engine for the ASAP7
kit at 1.0625 GHz (941 ps at the slow corner). Its array of 32 K rows by 12
columns does 384 multiply-accumulates a cycle on one 32-element activation
vector. The core `gemm_core` holds eight copies of one hardened tile,
`gemm_tile` (4 K rows by 12 columns of weight-stationary PEs), and ten
single-port SRAMs: two activation buffers, two weight buffers and two banks
of three accumulator buffers. Data enters and leaves on valid/ready ports, and
software drives jobs through AHB-Lite registers.

![Placed core](doc/images/gemm_core_placed.png)

The picture is the placed core (run core_place): the tile column on the east,
accumulator SRAMs in two facing columns on the west under the thermal
keep-out, the activation SRAMs below them and the weight SRAMs at the foot.

## Status

The RTL, the testbench and both levels through detailed placement are done.
Neither level has a clock tree, routing or a GDS yet, and the design is not
signed off. The figures below come from commit `HEAD` of this README's last
change and the runs named in each row; runs/ keeps the records.

| Target | Required | Measured | Run |
|---|---|---|---|
| Compute clock, setup at SS | 941 ps | tile +28.5 ps, core +18.2 ps worst slack, placed, ideal clocks | tile_place, core_place_ce |
| Fabric clock | 2.0 ns, asynchronous | met in the same runs | core_place_ce |
| Hold at FF, 8 ps uncertainty | met | not run (no clock tree) | |
| Scan shift | 200 MHz | not run (chains not stitched) | |
| Data port budgets | 380 ps in and out | constrained, early sign-off passes | ci_core_early |
| AHB-Lite budgets | 1.0 ns | constrained, early sign-off passes | ci_core_early |
| Tile clock latency | 150 to 230 ps | not run | |
| Skew across the core | 100 ps | not run | |
| Insertion delay | at most 595 ps | not run | |
| Utilization | tile 58%, top 53% | tile 58.0%, top 53.0% at floorplan | tile_place, core_place |
| Channels between tiles | at most 10 um | 2.2 um | core_place |
| SLVT share | at most 32% a level | 0% at both levels (RVT and LVT only) | tile_place, core_place |
| Static IR drop | 3% a rail (1% tile, 2% top) | not run | |
| Tile Liberty against flat timing | within 10 ps | not run | |
| Accepted vectors, 16 passes of 64 | at least 95% | 96.2% | bench test=workload |
| Cells | about 209,000 | 103,585 at first synthesis (open) | tile_cols12, core_synth |

The bench's eleven runs pass at both levels, with 100% of lines and branches
covered and 96.7% (tile) and 90.0% (core) of the drawn mutants caught
(runs/mutants.rst). Open items are listed with their figures in
`signoff/pending`. The tile came
out at about half its estimated size (11,546 cells at COLS = 12). COLS = 12 is
the largest value that keeps the ten SRAMs, and no logic is added to reach a
size.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | Verilog of the tile (rtl/tile), the top (rtl/core) and the wrappers (rtl/lib) |
| tb/ | Testbench, reference model, four-state check and the SRAM and clock gate models |
| constraints/ | SDC of both levels in the modes func, capture and shift |
| flow/ | Layout scripts and settings of each level |
| tools/ | The tool commands, the synthesis script and the tool versions |
| scripts/ | The project's own checks of the floorplan targets |
| designs/, signoff/ | Design descriptions, sign-off configurations, locked limits and pending items |
| doc/ | Specification, interface, port budgets, design review and integration notes |
| runs/ | Table of runs and a record of each run that decided something |

## Building

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, and the `signoff` command, which is the project's
sign-off. `make place` takes both levels from RTL through detailed placement
into `build/`. `make gemm_tile-equiv` proves the tile's placed netlist equal to
its RTL. `make bench-poppy`, `make four-state` and `make random-start` run the
testbench in the simulator.

The test command is `bash .ci/run`. It runs the tile flow through global
placement with its checks, the equivalence check, the top through placement
on the tile's views, the floorplan checks of both levels, and
`signoff run --only lock,design,bench,coverage,mutants` and `signoff run --early` on
both levels.
