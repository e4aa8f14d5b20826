# Garret-GEMM

Garret-GEMM is a 4-bit outlier-victim-pair (OVP) matrix engine for the ASAP7
kit at 1.0625 GHz (941 ps at the slow corner). Its array of 32 K rows by 12
columns does 384 multiply-accumulates a cycle on one 32-element activation
vector. The core `gemm_core` holds eight copies of one hardened tile,
`gemm_tile` (4 K rows by 12 columns of weight-stationary PEs), and ten
single-port SRAMs: two activation buffers, two weight buffers and two banks
of three accumulator buffers. Data enters and leaves on valid/ready ports, and
software drives jobs through AHB-Lite registers.

![Routed core](doc/images/gemm_core_layout.png)

The picture is the routed core (run core_route): the tile column on the
east, the accumulator SRAMs in two facing columns on the west under the
thermal keep-out, the activation SRAMs below them and the weight SRAMs at
the foot. doc/images holds the placed core and the routed tile too.

## Status

Both levels are routed to GDS, and the whole sign-off run of each gives
SIGNOFF PASS, the tile's first and the core's on top of it
(signoff/reports/gemm_tile.txt, signoff/reports/gemm_core.txt). The RTL is
frozen (see below). The design is still not signed off, since two of the
project's own checks fail and stand in `signoff/pending`: the cell count is
about two thirds of the planned 209,000, and the tile's Liberty views differ
from flat timing by more than 10 ps. The figures below come from
the runs named in each row, on the tile layout of the flow at commit 80bb987 and the core layout of the flow at commit 8d6a4ce, with the RTL of commit 30ea13c; runs/
keeps the records.

| Target | Required | Measured | Run |
|---|---|---|---|
| Compute clock, setup at SS | 941 ps | tile +42.3 ps, core +115.1 ps, flat +43.7 ps worst slack | tile sign-off, core_route, make flat-timing |
| Hold at FF | 8 ps uncertainty | tile +7.7 ps, core +14.1 ps, flat +8.2 ps | tile sign-off, core_route, make flat-timing |
| Fabric clock | 2.0 ns, asynchronous | met in the same runs | core_route |
| Scan shift | 200 MHz | met (capture and shift modes at 5.0 ns); every chain shifts in simulation | core_route, make gemm_tile-scan-shift, gemm_core-scan-shift |
| Data port budgets | 380 ps in and out | met, ports within 7.2 ps of the mean arrival | core_route |
| AHB-Lite budgets | 1.0 ns | met | core_route |
| Tile clock latency | 150 to 230 ps at SS | 162.4 to 170.9 ps (95.1 to 106.4 ps at FF) | make check-latency |
| Skew across the core | 100 ps | 17.7 ps at SS, 23.9 ps at FF | make check-clock |
| Adjacent tile clock pins | 15 ps | 2.2 ps at SS, 1.1 ps at FF | make check-clock |
| Insertion delay | at most 595 ps | 376.2 ps at SS | make check-clock |
| Utilization | tile 58%, top 53% | tile 58.05%, top 53.00% at floorplan (67.4% and 54.4% routed) | make check-utilization |
| Channels between tiles | at most 10 um | 2.19 um | make check-channels |
| Thermal keep-out | no cell or wire on M1 to M5 | none | make check-keepout |
| SLVT share | at most 32% a level | 0% at both levels | make check-slvt |
| Static IR drop | 3% (1% tile, 2% top) | tile 0.30%, top 0.79% | tile sign-off, core_route |
| Tile Liberty against flat timing | within 10 ps | 24.3 ps at SS, 13.3 ps at FF, on the scan ports only (open) | make model-compare |
| Accepted vectors, 16 passes of 64 | at least 95% | 96.2% | bench test=workload |
| Cells | about 140,000 routed, corrected from the first estimate of 209,000 | 103,585 after synthesis (8 x 11,546 + 11,217), 139,701 routed (8 x 14,705 + 22,061) | runs tile_cols12, core_synth, make check-cells |

The tile came out at about half its estimated size (11,546 cells at COLS =
12 after synthesis). COLS = 12 is the largest value that keeps the ten SRAMs,
and no logic is added to reach a size. The bench's eleven runs pass at both
levels, with 100% of lines and branches covered and 96.7% (tile) and 90.0%
(core) of the drawn mutants caught (runs/mutants.rst).

### RTL freeze

The RTL is frozen from commit 30ea13c on. A change of the RTL now needs a
reason from a sign-off report, a design review row or a failing test, given
in its commit message.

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
into `build/`, and `make signoff` takes both to GDS, runs the whole sign-off of
each level, tile first, and then the project's own checks (`make own-checks`). `make gemm_tile-equiv` proves the tile's placed netlist equal to
its RTL. `make bench-sim`, `make four-state` and `make random-start` run the
testbench in the simulator.

The test command is `bash .ci/run`. It runs the tile flow through global
placement with its checks, the equivalence check, the top through placement
on the tile's views, the floorplan checks of both levels, and
`signoff run --only lock,design,bench,coverage,mutants` and `signoff run --early` on
both levels.
