# Garret-GEMM

Garret-GEMM is a 4-bit outlier-victim-pair (OVP) matrix engine for the ASAP7
kit. Its array of 32 K rows by 12 columns does 384 multiply-accumulates a
cycle on one 32-element activation vector. The core `gemm_core` holds eight
copies of one hardened tile, `gemm_tile`, and ten single-port SRAMs. Data
moves on valid/ready ports, and software drives jobs through AHB-Lite
registers. The core is released at 941 ps (1.0625 GHz) and 833 ps
(1200 MHz) at the slow corner.

<img src="doc/images/gemm_core_1200_layout.png" alt="Routed core of the 1200 MHz grade" width="240">

The picture is the routed core of the 1200 MHz grade (run grade_signoff),
with the tiles on the east and the SRAMs on the west. doc/images holds the
other cores, both grades' tiles and the placed core.

## Releases

Each release is named by the commit its figures come from and the record of
the run that made them, as listed in the following table. Release 1.1 adds
the PROGRESS register to release 1.0 as an ECO and is the current 941 ps
release. Release 1.2 is release 1.1 built anew at 833 ps in the same
outlines and pins, and release 1.3 is its tape-out build, with spare cells
for metal-only changes and leakage recovery. Release 1.4 changes release
1.3's core in metal alone, on its spare cells, to add STATUS.ERROR and read
ID.VERSION 0x03. Each document holds its release's history and details.

| Release | Commit of the figures | Run record | Verdict | Document |
|---|---|---|---|---|
| 1.0 | f01d797 | runs/release.rst (run release) | SIGNOFF PASS, gemm_tile and gemm_core | [Garret-GEMM release 1.0](doc/release_1_0.rst) |
| 1.1 | 512193c | runs/release_1_1b.rst (run release_1_1b) | SIGNOFF PASS, gemm_core_progress | [Garret-GEMM release 1.1](doc/release_1_1.rst) |
| 1.2 | 24969af | runs/release_1_2.rst (run release_1_2) | SIGNOFF PASS, gemm_tile_1200 and gemm_core_1200 | [Garret-GEMM release 1.2](doc/release_1_2.rst) |
| 1.3 | f258918 | runs/release_1_3.rst (run release_1_3) | SIGNOFF PASS, gemm_tile_1200_spare and gemm_core_1200_spare | [Garret-GEMM release 1.3](doc/release_1_3.rst) |
| 1.4 | 5647672 | runs/release_1_4.rst (run release_1_4) | SIGNOFF PASS, gemm_core_1200_metal | [Garret-GEMM release 1.4](doc/release_1_4.rst) |

Run release_1_4 built all five releases from a clean checkout of 5647672
with exit status 0 in 15,117 s: releases 1.0 to 1.3 byte for byte, every
level SIGNOFF PASS. Later commits add records, documents, the generated
lists of registers below the spare reserve, and the README's release
figures, which change no build result of the releases.

## Targets

The targets are listed in the following table with the figures of runs
release (1.0), release_1_1b (1.1), grade_signoff (1.2), release_1_3
(1.3) and metal_signoff and release_1_4 (1.4). The core's
timing, power and IR figures rest on typical-only SRAM views and are
estimates.

| Target | Required | 1.0 | 1.1 | 1.2 | 1.3 | 1.4 |
|---|---|---|---|---|---|---|
| Setup at SS (tile, core, flat) | 941 ps, 833 ps at 1200 MHz | +42.5, +81.8, +44.3 ps | +42.5, +81.6, +44.3 ps | +30.6, +27.5, +31.9 ps | +36.7, +71.5, +38.8 ps | +36.7, +71.5, +38.8 ps |
| Hold at FF (tile, core, flat) | 8 ps uncertainty | +7.25, +14.0, +8.1 ps | +7.25, +8.0, +8.1 ps | +4.2, +9.0, +5.6 ps | +3.0, +8.1, +6.5 ps | +3.0, +8.1, +6.5 ps |
| Fabric clock, scan shift, port budgets | 2.0 ns, 5.0 ns, 380 ps, 1.0 ns | met | met | met | met | met |
| Tile clock latency at SS | 150 to 230 ps | 162.1 to 171.2 ps | 162.1 to 171.2 ps | 157.0 to 161.4 ps | 160.9 to 169.1 ps | 160.9 to 169.1 ps (1.3 tile) |
| Skew, adjacent tile pins, insertion at SS | 100, 15, 595 ps | 38.8, 1.2, 400.1 ps | 38.8, 1.2, 400.1 ps | 23.1, 1.3, 408.1 ps | 46.7, 0.6, 416.6 ps | 46.7, 0.6, 416.6 ps |
| Utilization at floorplan (tile, top) | 58%, 53% | 58.05%, 53.00% | 58.05%, 53.00% | 57.84%, 53.07% | 57.84%, 53.07% | 57.84%, 53.07% |
| Channels, keep-out | 10 um, nothing on M1 to M5 | 2.19 um, none | 2.19 um, none | 2.19 um, none | 2.19 um, none | 2.19 um, none |
| SLVT share (tile, top) | at most 32% | 0%, 0% | 0%, 0% | 9.22%, 10.12% | 6.98%, 3.28% | 6.98%, 3.28% |
| Static IR drop (tile, top, both) | 1%, 2%, 3% | 0.30%, 0.79%, 1.09% | 0.30%, 0.79%, 1.09% | 0.31%, 0.88%, 1.19% | 0.38%, 0.88%, 1.26% | 0.38%, 0.88%, 1.26% |
| Tile Liberty against flat (SS, TT, FF) | within 10 ps | 1.9, 1.2, 0.8 ps | 1.9, 1.2, 0.8 ps | 2.3, 1.4, 0.8 ps | 2.2, 1.2, 0.8 ps | 2.2, 1.2, 0.8 ps |
| Accepted vectors, 16 passes of 64 | at least 95% | 96.2% | 96.2% | 96.2% | 96.2% | 96.2% |
| Cells routed | about 140,000 | 139,162 | 139,533 | 131,869 | 134,073 | 134,073 |
| Spares, reach (tile, top) | at least 1%, 15 and 40 um | none | none | none | 1.17%, 1.62%, 13.3 and 28.8 um | 12 taken, top 1.57% and 60.6 um left |
| Leakage at TT, core with tiles | none | | | 0.131 mW | 0.096 mW | 1.3's cells, not measured again |
| Core power, workload at TT | none | 156.7 mW | 156.7 mW | 168.3 mW | 167.7 mW | 167.7 mW |
| Coverage, mutants caught | 90%, 85% | 100%, tile 96.7%, core 90.0% | 100%, core 27 of 30 and 20 of 20 | 100%, core 27 of 30 and 20 of 20, tile 29 of 30 | 100%, core 27 of 30 and 20 of 20, tile 29 of 30 | 100%, core 27 of 30 and 20 of 20 |

## Open items

Nothing stands in signoff/pending. The following are known and left as they
are, with their figures in the release documents.

- Three core mutants and one tile mutant survive the sign-off draw, caught by checks inside the units (runs/mutants.rst).
- Three reset crossings of scheme "other" are taken on their reasons (Garret-GEMM core specification, section 7).
- The core's Liberty views read the reset ports up to 260.5 ps (1.1), 251.6 ps (1.2) and 299.1 ps (1.4) optimistic at SS, so the chip must time the resets from the netlist and SPEF. For release 1.4 the integration notes (section 10.3) give each reset port's arrival and required time per corner.
- The grade core's Liberty view asks that `hready` change no sooner than 37.2 ps after the hclk edge at its pin (Garret-GEMM chip integration notes, section 8). The tape-out core pads the AHB-Lite inputs to 21.4 ps in its own timing, and its FF view reads 19.9 ps (`hwdata[6]`), 0.1 ps under the input stage's aim of 20 ps (section 9 of the notes). In release 1.4 the lowest is `hwdata[3]`, 20.9 ps in its own timing and 19.6 ps in its FF view (section 10.2 of the notes).
- A metal-only change on a net that also carries a path below the recovery margin has only that path's slack: the core's slowest-spare trial left 9.9 ps on a port path that recovery had not touched (runs/spare_trial.rst, section 3). doc/metal_reach_tile.txt and doc/metal_reach_core.txt list the registers below the spare reserve (205 in the tile, 259 in the 1.4 core).
- Release 1.4 took twelve spares of clusters 0 and 2 at the top, which are no longer full. A full hclk cluster now lies 60.6 um from `hresp_q`, and six AHB-Lite address-phase flops lie 40.2 to 44.0 um from the only hclk reset flop left (reported, not held).
- The shift-mode comparison of the tile views covers only the ungated ports.
- Release 1.1's stages up to detailed routing time about 65 ps more pessimistic than sign-off at the top.
- The bench of releases 1.1 to 1.3 has two listed misses, test=progress with a late START synchronizer (runs/late_sync.rst) and test=reset_fabric at 833 ps (`make gemm_core_1200-sim`, runs/grade_sim.rst). Release 1.4's bench mends both (runs/metal_bench.rst).
- No mutant of the sign-off draws falls in release 1.4's ERROR logic. Hand-made copies of it were run instead (runs/metal_bench.rst, section 3).
- The pass count's carry across 0 is run only from a preset (runs/pass_wrap.rst).
- Not run: dynamic IR drop, antenna checks (the kit has none), test pattern generation, a synchronizer stage that settles after the next stage has sampled it, and a metal-only change that takes a spare scan flop.

## Repository

| Folder | Contents |
|---|---|
| rtl/, eco/, tb/ | RTL (frozen from commit 30ea13c on), the patches of releases 1.1 and 1.4, testbench and models |
| constraints/, flow/ | SDC of both levels and grades, layout scripts and settings of each level |
| tools/, scripts/ | Tool commands, synthesis script and hooks, and the project's own checks |
| designs/, signoff/ | Sign-off configurations, locked limits, pending items and report excerpts |
| doc/, runs/ | Specification, interface, budgets, design review, integration notes, release documents, and run records |
| tests/cases/ | Change lists of the metal-only trials and of release 1.4 |

## Building and testing

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD and KLayout, the synthesis, layout, simulation and equivalence
tools, Python 3 and Z3 for the ECO's netlist patch, `patch`, `rsync` and the `signoff` command.
`tools/README.rst` gives the tools' versions and which tool runs each step.
`signoff` is the project's sign-off, and a level is signed off only when its
whole run ends SIGNOFF PASS.

| Command | What it does |
|---|---|
| `make` (`make place`) | every level from RTL through detailed placement into `build/` |
| `make ci` | every level through global placement, with the flow checks and floorplan targets |
| `make signoff` | `signoff-1.0` to `signoff-1.4` in turn: each level to GDS, its whole sign-off run, own checks and views, release 1.3's metal-only trials and release 1.4's change, failing at the end if any failed |
| `make spare-TARGET`, `make spare-trials` | a target on the tape-out levels, and the metal-only trials with their sign-off |
| `make metal-final`, `metal-own-checks`, `metal-sim`, `metal-views` | release 1.4's change on release 1.3's core, its own checks, simulator runs and views |

The thread count is pinned at 8 (`THREADS`, `SIGNOFF_CORES`), so that runs
repeat exactly. Stages are redone when the content of their inputs changes.
Each release document lists its own targets.

The test command is `bash .ci/run`. It runs `signoff run --only
lock,design,bench,coverage,mutants` once for each distinct RTL and bench
(release 1.0's tile and core, release 1.1's core, the tile on release
1.1's bench, and release 1.4's core) beside the flow: the tile flow through global placement with
its checks and equivalence, the simulator runs of both releases (release
1.1's also with synchronizers that resolve late and with the pass count
preset near its end), the top through placement on the tile's views, the
release 1.1 synthesis, the floorplan checks, the grade's and the tape-out
build's tiles through global placement with their checks and equivalence
and their cores through placement, release 1.4's synthesis and simulator
runs, and `signoff run --early` on each of the six layout levels as soon
as its placed DEF is written and on release 1.4's level with the placed
tape-out core. Its run times
are given in the release documents.
