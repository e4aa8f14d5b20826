# Garret-GEMM

Garret-GEMM is a 4-bit outlier-victim-pair (OVP) matrix engine for the ASAP7
kit at 1.0625 GHz (941 ps at the slow corner). Its array of 32 K rows by 12
columns does 384 multiply-accumulates a cycle on one 32-element activation
vector. The core `gemm_core` holds eight copies of one hardened tile,
`gemm_tile` (4 K rows by 12 columns of weight-stationary PEs), and ten
single-port SRAMs: two activation buffers, two weight buffers and two banks
of three accumulator buffers. Data enters and leaves on valid/ready ports, and
software drives jobs through AHB-Lite registers.

<img src="doc/images/gemm_core_layout.png" alt="Routed core" width="240">

The picture is the routed core of release 1.0: the tile column on the east,
the accumulator SRAMs in two facing columns on the west under the thermal
keep-out, the activation SRAMs below them and the weight SRAMs at the foot.
doc/images holds the routed tile and the placed core too.

## Release 1.0

This README describes release 1.0 (tag v1.0). Its figures come from one
`make signoff` from a clean checkout of commit f01d797 with an empty build
folder, at 8 threads (run release, runs/release.rst). The commits after it
change only documents, run records and script comments. Both levels end
SIGNOFF PASS in their whole sign-off runs, every own check passes, and
signoff/pending is empty. The core's timing, power and IR figures rest on
the kit's SRAM views, which are typical only and derated by 10% in the
constraints, so they are estimates until the chip times the core with the
real SRAMs' views (Garret-GEMM chip integration notes, section 5).

| Target | Required | Measured | Run |
|---|---|---|---|
| Compute clock, setup at SS | 941 ps | tile +42.5 ps, core +81.8 ps, flat +44.3 ps worst slack, TNS 0 | release: tile and core sign-off, make flat-timing |
| Hold at FF | 8 ps uncertainty | tile +7.25 ps, core +14.0 ps, flat +8.1 ps | release: tile and core sign-off, make flat-timing |
| Fabric clock | 2.0 ns, asynchronous | met in every mode and corner | release: core sign-off |
| Scan shift | 200 MHz | met in capture and shift at 5.0 ns; every chain shifts 256 bits in simulation | release: sign-off, make gemm_tile-scan-shift, gemm_core-scan-shift |
| Data port budgets | 380 ps in and out | met, port registers within 23.3 ps of the mean arrival (limit 47.1 ps) | release: core sign-off |
| AHB-Lite budgets | 1.0 ns | met | release: core sign-off |
| Tile clock latency | 150 to 230 ps at SS | 162.1 to 171.2 ps | release: make check-latency |
| Skew across the core | 100 ps | 38.8 ps at SS, 22.9 ps at FF | release: make check-clock |
| Adjacent tile clock pins | 15 ps | 1.2 ps at SS, 0.8 ps at FF | release: make check-clock |
| Insertion delay | at most 595 ps | 400.1 ps at SS | release: make check-clock |
| Utilization | tile 58%, top 53% | tile 58.05%, top 53.00% at floorplan | release: make check-utilization |
| Die area goals | tile 3,625 um2, core 84,900 um2 | 3,586.3 um2 (83.538 x 42.93 um), 84,012 um2 (168.102 x 499.77 um) | release: sign-off goals |
| Channels between tiles | at most 10 um | 2.19 um | release: make check-channels |
| Thermal keep-out | no cell or wire on M1 to M5 | none | release: make check-keepout |
| SLVT share | at most 32% a level | 0% at both levels | release: make check-slvt |
| Static IR drop | 3% (1% tile, 2% top) | tile 0.30%, top 0.79% (estimate) | release: sign-off, make check-ir |
| Tile Liberty against flat timing | within 10 ps | 1.9 ps at SS, 1.2 ps at TT, 0.8 ps at FF | release: make model-compare |
| Accepted vectors, 16 passes of 64 | at least 95% | 96.2% | release: bench test=workload |
| Cells | about 140,000 routed, corrected from the first estimate of 209,000 | 103,663 after synthesis (8 x 11,546 + 11,295), 139,162 routed (8 x 14,709 + 21,490) | release: sign-off, make check-cells |
| Power, workload at TT | none | tile 6.90 mW, core 156.7 mW (estimate) | release: sign-off |
| Bench coverage and mutants | 90% lines and branches, 85% mutants | 100% and 100%; 96.7% (tile), 90.0% (core) | release: sign-off |

Sign-off verdicts and excerpts of both reports are in
`signoff/reports/gemm_tile.txt` and `signoff/reports/gemm_core.txt`. The
runs are listed in `runs/runs.csv`, and `runs/signoff.csv` holds the
figures that the sign-off record check compares against.

### Open items

Nothing stands in signoff/pending. The following are known and left as
they are.

- Four mutants survive the sign-off command's draw, one at the tile and
  three at the core (96.7% and 90.0% caught, above the 85% bar). The sign-off bench may not reach
  inside the design, so they are caught by checks inside the units that run
  in the simulator's bench (`make bench-sim`, `make random-start`), and
  runs/mutants.rst argues why none changes a port of the core.
- Three reset crossings of scheme "other" are taken by the sign-off command
  on their reasons and not checked for structure. The specification
  (section 7) describes each, and bench runs exercise them.
- The core's Liberty views read the reset ports up to 257.6 ps optimistic
  against the core's own timing at SS, since a Liberty check cannot carry
  their bound. The chip must time the resets from the netlist and SPEF.
- In shift mode the open timer used for flat timing passes no clock through
  a clock gate held open by `scan_en`, so the shift-mode comparison of the
  tile views covers only the ungated tile ports. The sign-off command times
  those flops.
- The stages up to detailed routing time with the layout tool's aim at
  sign-off, which read the routed top 65.8 ps more pessimistic than
  sign-off at SS setup. The ECO stage and the final report time as
  sign-off does, within 3.7 ps of it at the top and 1.4 ps at the tile
  (runs/flow_timing.rst). The flow's extraction sets no via resistance,
  3.1 ps optimistic on the top's worst path.
- No dynamic IR drop, antenna or test pattern generation run was made.

### RTL freeze

The RTL is frozen from commit 30ea13c on. A change of the RTL now needs a
reason from a sign-off report, a design review row or a failing test, given
in its commit message.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | Verilog of the tile (rtl/tile), the top (rtl/core) and the wrappers (rtl/lib) |
| tb/ | Testbench, reference model, checks inside the units, four-state check and the SRAM and clock gate models |
| constraints/ | SDC of both levels in the modes func, capture and shift |
| flow/ | Layout scripts and settings of each level, and the hand-off views |
| tools/ | The tool commands, the synthesis script, hooks and the tool versions |
| scripts/ | The project's own checks, flat timing and the view read-back |
| designs/, signoff/ | Design descriptions, sign-off configurations, locked limits, pending items and report excerpts |
| doc/ | Specification, interface, port budgets, design review and integration notes |
| runs/ | Table of runs and a record of each run that decided something |

## Building

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD and KLayout, the synthesis, layout, simulation and equivalence
tools named in `tools/README.rst`, and the `signoff` command, which is the
project's sign-off.

| Command | What it does |
|---|---|
| `make place` | both levels from RTL through detailed placement into `build/` |
| `make signoff` | both levels to GDS through the ECO stage, the whole sign-off run of each level, tile first, the own checks and the hand-off views |
| `make own-checks` | the project's own target checks on the routed layouts |
| `make views` | the hand-off views of both levels into `build/views/`, read back |
| `make gemm_tile-equiv` | equivalence of the tile's placed netlist and its RTL |
| `make bench-sim`, `make four-state`, `make random-start` | the testbench in the simulator |

The thread count is pinned at 8 (`THREADS`, `SIGNOFF_CORES`), so that runs
repeat exactly. Stages are redone when the content of their inputs changes.

The test command is `bash .ci/run`. It runs the tile flow through global
placement with its checks, the equivalence check, the simulator runs, the
top through placement on the tile's views, the floorplan checks of both
levels, and `signoff run --only lock,design,bench,coverage,mutants` and
`signoff run --early` on both levels.
