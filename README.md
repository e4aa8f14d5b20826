# Garret-GEMM

Garret-GEMM is a 4-bit outlier-victim-pair (OVP) matrix engine for the ASAP7
kit. Its array of 32 K rows by 12 columns does 384 multiply-accumulates a
cycle on one 32-element activation vector. The core `gemm_core` holds eight
copies of one hardened tile, `gemm_tile`, and ten single-port SRAMs. Data
moves on valid/ready ports, and software drives jobs through AHB-Lite
registers. The current releases are 1.6 and 1.7, both at 833 ps (1200 MHz)
at the slow corner: release 1.7 is the tape-out core, and release 1.6 its
power-recovery build. Both also serve at release 1.1's 941 ps
(1.0625 GHz), since each clock may run slower than its listed period
(interface, section 1). Releases 1.0 to 1.5 are not current: some legal data hosts
can hang a job on them, and on releases 1.1 to 1.5 a compute reset can
spoil the pass count (their release documents give the cases).

<img src="doc/images/gemm_core_1200_metal_mend_layout.png" alt="Routed core of release 1.7" width="240">

The picture is release 1.7's routed core (run release_1_7), with the tiles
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
| 1.6 | 9cc1579 | runs/release_1_7.rst (run release_1_7) | SIGNOFF PASS, gemm_core_1200_low_power_mend | [Garret-GEMM release 1.6](doc/release_1_6.rst) |
| 1.7 | 9cc1579 | runs/release_1_7.rst (run release_1_7) | SIGNOFF PASS, gemm_core_1200_metal_mend | [Garret-GEMM release 1.7](doc/release_1_7.rst) |

Release 1.1 adds the PROGRESS register to release 1.0 as an ECO. Release
1.2 is release 1.1 built anew at 833 ps in the same outlines and pins, and
release 1.3 is its tape-out build, with spare cells for metal-only changes.
Release 1.4 changes release 1.3's core in metal alone to add STATUS.ERROR
and read ID.VERSION 0x03. Release 1.5 is the power-recovery build of the
1200 MHz line: release 1.4's function, registers, clocks, outline and pins,
with the power measures of the specification, section 14, built anew.
Release 1.6 is release 1.5 with the data ports' ready and the pass count
mended in the RTL and the core built anew on release 1.5's tile. Release
1.7 makes the same mend on release 1.4's final core in metal alone, so a
chip that holds release 1.3 or 1.4 takes it with new metal and via masks.

`make signoff` from a clean checkout of commit 9cc1579 built and signed
off all eight releases side by side with exit status 0 in 13,292 s, every
level SIGNOFF PASS with its own checks, simulator runs and views passed,
and every final DEF byte for byte as in the runs that each release
document names (runs/release_1_7.rst).

## Targets

The targets of the current releases are listed in the following table,
with the figures of runs mend (1.6) and metal_mend (1.7), whose layouts,
sign-off runs and own checks run release_1_7 repeated. The core's timing,
power and IR figures rest on typical-only SRAM views and are estimates.
Sign-off counts each tile at its own run's power: in release 1.7 on the
activity of `u_tile0`, the least active tile, and in release 1.6 on that
of `u_tile2`. Release 1.6 keeps release 1.5's goal of at most 156.0 mW;
release 1.7 has release 1.4's power and no goal.

| Target | Required | 1.6 at 833 ps | 1.7 at 833 ps |
|---|---|---|---|
| Core sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| Setup at SS (tile, core, flat) | the period | +24.0, +64.9, +26.0 ps | +36.7, +62.5, +38.8 ps |
| Hold at FF (tile, core, flat) | 8 ps uncertainty | +5.7, +6.8, +7.2 ps | +3.0, +8.0, +6.5 ps |
| Fabric clock, scan shift, port budgets | 2.0 ns, 5.0 ns, 380 ps, 1.0 ns | met | met |
| Tile clock latency at SS | 150 to 230 ps | 169.3 to 175.0 ps | 160.9 to 169.1 ps |
| Skew, adjacent tile pins, insertion at SS | 100, 15, 595 ps | 45.0, 1.6, 435.3 ps | 46.9, 0.6, 416.5 ps |
| Static IR drop (tile, top, both) | 1%, 2%, 3% | 0.40%, 0.89%, 1.29% | 0.38%, 0.88%, 1.26% |
| Accepted vectors, 16 passes of 64 | at least 95% | 96.2% | 96.2% |
| Mutants caught | 85% | 27 of 30 | 27 of 30 |
| Cells routed | about 140,000 | 127,460 | 134,073 |
| Spares left at the top, reach | at least 1%, 40 um as inserted; reported after a metal change | 1.68%, 30.4 um | 1.48%, 91.4 um |
| Recovered cells against the reserve (tile, top) | 76.0, 136.1 ps | 84.0, 174.0 ps | 80.3, 139.0 ps |
| Metal change: cells added, removed, moved, resized | 0 | none made | 0, 0, 0, 0 |
| Core power, workload at TT | 1.6: at most 156.0 mW | 153.89 mW | 167.67 mW |

Where release 1.4's power goes (release 1.7 draws the same), and what a
power recovery could take from it, is given in [Garret-GEMM release 1.4
power](doc/power.rst), and where release 1.5's goes, with what each
measure saved, in [Garret-GEMM release 1.5 power](doc/power_1_5.rst)
(run power_report_1_5, section 5). Release 1.6's core draws 0.13 mW more
than release 1.5's in sign-off's count.

## The mends of releases 1.6 and 1.7

Both releases mend two defects of the RTL that releases 1.0 to 1.5 keep:
a high `act_ready` or `wgt_ready` falls only at a transfer edge or a
reset, so a host that offers data only in some cycles cannot hang a job,
and a compute reset at a pass-writing edge cannot leave the pass count
wrong until `hresetn` (interface, section 2; specification, sections
3 and 7).

- Release 1.6: release 1.5's tile, and a core `gemm_core_1200_low_power_mend` built anew by release 1.5's core stages from release 1.5's patched copy with `eco/ready_count` applied after it. The pass strobe loads only the Gray word of the pass count. `make mend-TARGET` runs a target on its levels; [Garret-GEMM release 1.6](doc/release_1_6.rst).
- Release 1.7: release 1.4's final core with 95 pin connections on 17 spare cells and on inputs of the core's own cells (`tests/cases/metal_1_7.txt`, level `gemm_core_1200_metal_mend`), no cell added, removed, moved or resized, and the base layers, ports, pins and outline held to release 1.4's. The ready flops take release 1.6's term; the pass strobe loads one spare scan flop, from which the count and its twin take the pass an edge later, and the decoded total feeds the read path directly (specification, sections 7 and 13). Its RTL patch (`eco/metal_mend`) applies after release 1.4's; [Garret-GEMM release 1.7](doc/release_1_7.rst).

The mends' bench patches add tests `host_late`, `host_half` and `hosts`, a
check that a high ready falls only at a transfer or a reset, and a check
that the state loaded on the pass strobe moves in at most one bit. On the
RTL of releases 1.5 and 1.4 the host tests stall their first job and the
strobe check fails at the first pass (`make mend-before`, `make
metal-mend-before`, both in `make signoff`).

## Open items

The sign-off runs of releases 1.0 to 1.7 passed with an empty list. The
items a user of the current releases needs are listed here, and each
release document lists its own.

- Releases 1.0 to 1.5 keep the defects that releases 1.6 and 1.7 mend: a data host that offers its data in one cycle of every two, or only in the cycle after it saw ready high, can hang a job (releases 1.0 to 1.5), and a compute reset that falls within the capture window of a pass-writing clk edge can leave PROGRESS.PASSES wrong until `hresetn` (releases 1.1 to 1.5). Garret-GEMM release 1.5, section 6, gives both cases.
- Pass count, both releases: the argument of the specification, section 7, holds at the register level; a glitch of the gates in front of the flops that the pass strobe loads (release 1.6: the Gray word; release 1.7: `pass_taken_q`) while the strobe falls was not analysed. On release 1.7 the pass strobe check holds by the RTL's structure and tests nothing further.
- Release 1.7 counts a pass from the clk edge after the one that writes its last row, so its bound of five hclk cycles on PASSES holds while the clk period is at most the hclk period (interface, section 3).
- Release 1.7 reads ID.VERSION 0x03 like releases 1.4 and 1.5, and release 1.6 reads the same, so software cannot tell the mended cores from those releases by their registers.
- Release 1.7's Liberty views read `hresetn` 300.0 ps optimistic at SS, as release 1.4's do, so the chip must time the resets from the netlist and SPEF; integration notes, section 10.6, give each reset port's arrival and required time per corner. Release 1.6's views write the reset arcs from ideal clocks, as release 1.5's do, and read the reset ports 1.6 to 11.1 ps pessimistic (run mend).
- Release 1.4's open items hold for release 1.7, whose change touches neither the AHB-Lite inputs nor the hclk reset spares (Garret-GEMM release 1.4, section 6; figures of release 1.4, not measured again): the least AHB-Lite input hold is `hwdata[3]`'s, 20.9 ps in the core's own timing and 19.6 ps in its FF view, 0.4 ps under the input stage's aim of 20 ps (integration notes, section 10.2), and six AHB-Lite address-phase flops lie 40.2 to 44.0 um from the only hclk reset flop left. `act_valid` keeps 15.1 ps of hold from the pin at FF on release 1.7's new path (run metal_mend).
- Release 1.7 has taken 29 of the top's spares: 356 are left (1.48%), cluster 13 is the only full cluster with an hclk flop, and `hresp_q` lies 91.4 um from it (reported, not held). doc/metal_reach_tile.txt and doc/metal_reach_core.txt list release 1.4's registers below the spare reserve.
- Release 1.5's open items on the build hold for release 1.6, whose core its stages build anew (Garret-GEMM release 1.5, section 6): the tree stage lifts late port registers on the placement's estimate, which left release 1.5's port skew 11.4 ps inside its limit, and the top tree's cells over release 1.4's were not traced.
- Three core mutants survive the sign-off draw in each release, caught by checks inside the units (runs/mutants.rst, runs/mend.rst).
- Sign-off counts each tile at its own run's power. In release 1.7 that is the activity of `u_tile0`, the least active tile (its `psum_in` is tied to zero); release 1.4's core analysed flat with all eight routed tiles draws 171.5 mW on the workload at TT, 3.8 mW above sign-off's 167.7 mW (runs/power_report.rst).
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
