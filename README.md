# Garret-GEMM

Garret-GEMM is a 4-bit outlier-victim-pair (OVP) matrix engine for the ASAP7
kit. Its array of 32 K rows by 12 columns does 384 multiply-accumulates a
cycle on one 32-element activation vector. The core `gemm_core` holds eight
copies of one hardened tile, `gemm_tile`, and ten single-port SRAMs. Data
moves on valid/ready ports, and software drives jobs through AHB-Lite
registers. The current releases are 1.1 at 941 ps (1.0625 GHz), and at
833 ps (1200 MHz) 1.4, the tape-out core, and 1.5, its power-recovery
build, all at the slow corner. In releases 1.0 to 1.5 some legal data
hosts can hang a job, and in releases 1.1 to 1.5 a compute reset can
spoil the pass count (open items below). Release 1.6 mends both in the
power-recovery build, and release 1.7 in the tape-out core by a
metal-only change; both are signed off but have had no release run yet.

<img src="doc/images/gemm_core_1200_metal_layout.png" alt="Routed core of release 1.4" width="240">

The picture is release 1.4's routed core (run release_1_4), with the tiles
on the east and the SRAMs on the west.

## Releases

Each release is named by the commit its figures come from and the record of
the run that made them. Its document holds its history, targets, open
items and commands.

| Release | Commit of the figures | Run record | Verdict | Document |
|---|---|---|---|---|
| 1.0 | f01d797 | runs/release.rst (run release) | SIGNOFF PASS, gemm_tile and gemm_core | [Garret-GEMM release 1.0](doc/release_1_0.rst) |
| 1.1 | 512193c | runs/release_1_1b.rst (run release_1_1b) | SIGNOFF PASS, gemm_core_progress | [Garret-GEMM release 1.1](doc/release_1_1.rst) |
| 1.2 | 24969af | runs/release_1_2.rst (run release_1_2) | SIGNOFF PASS, gemm_tile_1200 and gemm_core_1200 | [Garret-GEMM release 1.2](doc/release_1_2.rst) |
| 1.3 | f258918 | runs/release_1_3.rst (run release_1_3) | SIGNOFF PASS, gemm_tile_1200_spare and gemm_core_1200_spare | [Garret-GEMM release 1.3](doc/release_1_3.rst) |
| 1.4 | 5647672 | runs/release_1_4.rst (run release_1_4) | SIGNOFF PASS, gemm_core_1200_metal | [Garret-GEMM release 1.4](doc/release_1_4.rst) |
| 1.5 | 435b6c9 | runs/release_1_5b.rst (run release_1_5b) | SIGNOFF PASS, gemm_tile_1200_low_power and gemm_core_1200_low_power | [Garret-GEMM release 1.5](doc/release_1_5.rst) |

Release 1.1 adds the PROGRESS register to release 1.0 as an ECO. Release
1.2 is release 1.1 built anew at 833 ps in the same outlines and pins, and
release 1.3 is its tape-out build, with spare cells for metal-only changes.
Release 1.4 changes release 1.3's core in metal alone to add STATUS.ERROR
and read ID.VERSION 0x03. Release 1.5 is the power-recovery build of the
1200 MHz line: release 1.4's function, registers, clocks, outline and pins,
with the power measures of the specification, section 14, built anew.

`make signoff` from a clean checkout of commit 435b6c9 built and signed
off all six releases side by side with exit status 0 in 17,823 s, every
level SIGNOFF PASS, and every final DEF byte for byte as in runs
release_1_4 and release_1_5 (runs/release_1_5b.rst). Later commits add
releases 1.6 and 1.7, let the layout scripts of a level come from its
base's base, and hold the cores' floorplan targets on the legal
placement; none of this changes a released level's stage keys.

## Targets

The targets of the current releases are listed in the following table,
with the figures of runs release_1_1b (1.1) and release_1_4 (1.4), and for
1.5 those of run low_power_checks, section 4, and the sign-off runs that
run release_1_5b repeated. The core's timing, power and IR figures rest on
typical-only SRAM views and are estimates. Sign-off counts each tile at its
own run's power: in release 1.4 on the activity of `u_tile0`, the least
active tile, and in release 1.5 on that of `u_tile2` (release 1.4 counted
that way draws 173.5 mW). Release 1.5's goal is at most 156.0 mW.

| Target | Required | 1.1 at 941 ps | 1.4 at 833 ps | 1.5 at 833 ps |
|---|---|---|---|---|
| Setup at SS (tile, core, flat) | the period | +42.5, +81.6, +44.3 ps | +36.7, +71.5, +38.8 ps | +24.0, +52.1, +26.0 ps |
| Hold at FF (tile, core, flat) | 8 ps uncertainty | +7.25, +8.0, +8.1 ps | +3.0, +8.1, +6.5 ps | +5.7, +9.8, +7.2 ps |
| Fabric clock, scan shift, port budgets | 2.0 ns, 5.0 ns, 380 ps, 1.0 ns | met | met | met |
| Tile clock latency at SS | 150 to 230 ps | 162.1 to 171.2 ps | 160.9 to 169.1 ps | 169.3 to 175.0 ps |
| Skew, adjacent tile pins, insertion at SS | 100, 15, 595 ps | 38.8, 1.2, 400.1 ps | 46.7, 0.6, 416.6 ps | 58.7, 2.6, 427.8 ps |
| Static IR drop (tile, top, both) | 1%, 2%, 3% | 0.30%, 0.79%, 1.09% | 0.38%, 0.88%, 1.26% | 0.40%, 0.89%, 1.29% |
| Accepted vectors, 16 passes of 64 | at least 95% | 96.2% | 96.2% | 96.2% |
| Cells routed | about 140,000 | 139,533 | 134,073 | 126,991 |
| Spares left at the top, reach | at least 1%, 40 um | none | 1.57%, 60.6 um | 1.71%, 29.7 um |
| Core power, workload at TT | none | 156.7 mW | 167.7 mW | 153.76 mW |

Where release 1.4's power goes, and what a power recovery could take from
it, is given in [Garret-GEMM release 1.4 power](doc/power.rst), and where
release 1.5's goes, with what each measure saved, in [Garret-GEMM release
1.5 power](doc/power_1_5.rst) (run power_report_1_5, section 5).

## Release 1.6, signed off, no release run yet

Release 1.6 is release 1.5 with the two defects of the open items below
mended in the RTL: a high `act_ready` or `wgt_ready` now falls only at a
transfer edge or a reset, and the pass strobe loads only the Gray word of
the pass count (interface, section 2; specification, sections 3 and 7).
Its tile is release 1.5's; its core `gemm_core_1200_low_power_mend` is
built anew by release 1.5's core stages from release 1.5's patched copy
with `eco/ready_count` applied after it, and `make mend-TARGET` runs a
target on it. The mend's bench patch adds tests `host_late`, `host_half`
and `hosts`, a check that a high ready falls only at a transfer or a
reset, and a check that the state loaded on the pass strobe moves in at
most one bit; on release 1.5's RTL the host tests stall their first job
and the strobe check fails at the first pass (`make mend-before`). The
figures below come from the working build of commit 3cf516b (run mend,
runs/mend.rst); [Garret-GEMM release 1.6](doc/release_1_6.rst) gives the
rest. No `make signoff` has yet been run with release 1.6's steps, so it
is not in the release table.

| Figure | Required | 1.5 | 1.6 |
|---|---|---|---|
| Core sign-off | SIGNOFF PASS | SIGNOFF PASS, setup +52.1 ps at SS, hold +9.8 ps at FF | SIGNOFF PASS, setup +64.9 ps at SS, hold +6.8 ps at FF |
| Flat setup at SS, hold at FF | the period | +26.0 ps, +7.2 ps | +26.0 ps, +7.2 ps |
| Skew, adjacent tile pins, insertion at SS | 100, 15, 595 ps | 58.7, 2.6, 427.8 ps | 45.0, 1.6, 435.3 ps |
| Static IR drop (tile, top, both) | 1%, 2%, 3% | 0.40%, 0.89%, 1.29% | 0.40%, 0.89%, 1.29% |
| Core power, workload at TT, tiles at `u_tile2`'s activity | at most 156.0 mW | 153.76 mW | 153.89 mW |
| Cells routed | about 140,000 | 126,991 | 127,460 |
| Spares left at the top, reach | at least 1%, 40 um | 1.71%, 29.7 um | 1.68%, 30.4 um |
| Accepted vectors, mutants caught | 95%, 85% | 96.2%, 27 of 30 | 96.2%, 27 of 30 |

The items open in release 1.6 are these.

- The tape-out core (release 1.4) keeps both defects; release 1.7 mends them by a metal-only change (below).
- The pass count's argument holds at the register level; a glitch of the gates that synthesis made for the Gray word's flops while the strobe falls was not analysed.
- Release 1.5's open items on the port skew margin and the top tree's cells hold (Garret-GEMM release 1.5, section 6).

## Release 1.7, signed off, no release run yet

Release 1.7 mends the same two defects in the tape-out core by a second
metal-only change on release 1.4's final core (level
`gemm_core_1200_metal_mend`): 95 pin connections on 17 spare cells and on
inputs of the core's own cells (`tests/cases/metal_1_7.txt`), no cell
added, removed, moved or resized, and the base layers, ports, pins and outline held
to release 1.4's. The ready flops take the same term as release 1.6; the
pass strobe loads one spare scan flop, from which the count and its twin
take the pass an edge later, and the decoded total feeds the read path
directly (specification, sections 7 and 13). The RTL patch
(`eco/metal_mend`) applies after release 1.4's, and the bench takes
release 1.6's bench patch and one of its own; release 1.6's host tests and
pass strobe check fail on release 1.4's RTL (`make metal-mend-before`).
The figures below come from the working build of commit 436cc2a (run
metal_mend, runs/metal_mend.rst); [Garret-GEMM release 1.7](doc/release_1_7.rst)
gives the rest. No `make signoff` has yet been run with release 1.7's
steps, so it is not in the release table.

| Figure | Required | 1.4 | 1.7 |
|---|---|---|---|
| Core sign-off | SIGNOFF PASS | SIGNOFF PASS, setup +71.5 ps at SS, hold +8.1 ps at FF | SIGNOFF PASS, setup +62.5 ps at SS, hold +8.0 ps at FF |
| Flat setup at SS, hold at FF | the period | +38.8 ps, +6.5 ps | +38.8 ps, +6.5 ps |
| Cells added, removed, moved, resized | 0 | 0, 0, 0, 0 | 0, 0, 0, 0 |
| New paths, setup at SS, hold at FF | met | +192.8 ps, +32.7 ps | +67.2 ps, +15.1 ps |
| Skew, adjacent tile pins, insertion at SS | 100, 15, 595 ps | 46.7, 0.6, 416.6 ps | 46.9, 0.6, 416.5 ps |
| Static IR drop (tile, top, both) | 1%, 2%, 3% | 0.38%, 0.88%, 1.26% | 0.38%, 0.88%, 1.26% |
| Spares left at the top, reach | reported | 1.57%, 60.6 um | 1.48%, 91.4 um |
| Recovered cells against the reserve (tile, top) | 76.0, 136.1 ps | 80.3, 139.0 ps | 80.3, 139.0 ps |
| Accepted vectors, mutants caught | 95%, 85% | 96.2%, 27 of 30 | 96.2%, 27 of 30 |

The items open in release 1.7 are these.

- The pass count's argument holds at the register level; a glitch of the gates in front of the strobe's flop while the strobe falls was not analysed, and the pass strobe check holds on release 1.7 by the RTL's structure.
- After the change, cluster 13 is the only full spare cluster left with an hclk flop, and `hresp_q` lies 91.4 um from it (release 1.4: 60.6 um); reach is reported, not held.
- Release 1.4's open items hold (Garret-GEMM release 1.4, section 6), the spare scan flop aside, which release 1.7 takes.

## Open items

The sign-off runs of releases 1.0 to 1.5 passed with an empty list. The
items a user of the current releases needs are listed here, and each
release document lists its own.

- Data ports, releases 1.0 to 1.5: a job can hang. With one row or word of a port's buffers left free, `act_ready` and `wgt_ready` fall for one cycle whenever they were high, transfer or not, and rise again in the next. With PASS_LEN = 0, PASS_COUNT = 0, the weight host always valid, the result sink always ready and an activation host that offers its vector only in the cycle after it saw `act_ready` high, ready reads 1, 0, 1, 0 and valid 0, 1, 0, 1: the vector is never taken, BUSY stays 1 and no result or DONE follows. A host that offers data in one cycle of every two hangs a job the same way on either port. Release 1.6 mends it in the power-recovery build and release 1.7 in the tape-out core (Garret-GEMM release 1.5, section 6).
- Pass count, releases 1.1 to 1.5: a compute reset that falls within the capture window of the clk edge that writes a pass's last row can leave the Gray word and its binary twin apart, and PROGRESS.PASSES is wrong for every later job until `hresetn` (after six passes and a reset at pass 7, a job of P = 3 reads 4 or 2 at DONE). Releases 1.6 and 1.7 mend it.
- The core's Liberty views read the reset ports optimistically at SS, `hresetn` by up to 260.5 ps (1.1) and 299.1 ps (1.4), so the chip must time the resets from the netlist and SPEF. Integration notes section 10.3 give each reset port's arrival and required time per corner for release 1.4. The cause is the views' reset arcs, which take off the capturing clock's insertion that the resets' bound never adds back. Release 1.5's views write those arcs from ideal clocks, and both ports read 1.7 to 7.9 ps pessimistic at SS, TT and FF (runs/low_power_checks.rst, section 4).
- In release 1.4 the AHB-Lite input with the least hold is `hwdata[3]`, 20.9 ps in the core's own timing and 19.6 ps in its FF view, 0.4 ps under the input stage's aim of 20 ps (integration notes, section 10.2).
- Release 1.4 took twelve spares of clusters 0 and 2 at the top. A full hclk cluster now lies 60.6 um from `hresp_q`, and six AHB-Lite address-phase flops lie 40.2 to 44.0 um from the only hclk reset flop left (reported, not held). doc/metal_reach_tile.txt and doc/metal_reach_core.txt list the registers below the spare reserve.
- The bench of releases 1.1 to 1.3 has two listed misses, test=progress with a late START synchronizer (runs/late_sync.rst) and test=reset_fabric at 833 ps (runs/grade_sim.rst). Release 1.4's bench mends both (runs/metal_bench.rst).
- Three core mutants survive the sign-off draw, caught by checks inside the units, and none of the draws falls in release 1.4's ERROR logic, for which hand-made copies were run (runs/mutants.rst, runs/metal_bench.rst).
- Sign-off counts each tile at its own run's power, whose activity is that of `u_tile0`, the least active tile (its `psum_in` is tied to zero). The core analysed flat with all eight routed tiles draws 171.5 mW on the workload at TT, 3.8 mW above sign-off's 167.7 mW (runs/power_report.rst).
- Not run: dynamic IR drop, antenna checks (the kit has none) and test pattern generation.

## Building and testing

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD and KLayout, the synthesis, layout, simulation and equivalence
tools, Python 3 and Z3, `patch`, `rsync` and the `signoff` command.
`tools/README.rst` gives the tools' versions and which tool runs each step.
`signoff` is the project's sign-off, and a level is signed off only when its
whole run ends SIGNOFF PASS.

| Command | What it does |
|---|---|
| `make` (`make place`) | every level from RTL through detailed placement into `build/` |
| `make ci` | every level through global placement, the cores through detailed placement, with the flow checks and floorplan targets |
| `make signoff` | releases 1.0 to 1.7 from RTL to GDS with their sign-off runs, own checks, trials, simulator runs and views, and release 1.5's power report, as steps side by side; `make signoff-1.N` runs one release's steps |
| `make power-report`, `power-hold` | after `make signoff`, the power tables of release 1.4 (or of release 1.5 with `POWER_RELEASE=1.5`) from its routed netlists, sign-off's parasitics and the workload's activity |

Layout builds run at 8 threads (`THREADS`) and sign-off runs at 4
(`SIGNOFF_CORES`), so that runs repeat exactly, and `make signoff` starts
a step only when its cores and memory are free. Its steps log to
`build/make-signoff/`. Stages are redone when the content of their inputs
changes.

The test command is `bash .ci/run`. It runs the sign-off's lock, design,
bench, coverage and mutant checks for each distinct RTL and bench, the
flows of every level through global placement or placement with their
checks and equivalence, the simulator runs, and `signoff run --early` on
each layout level as soon as its placed DEF is written. Its run times are
given in the release documents.
