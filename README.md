# Garret-GEMM

Garret-GEMM is a 4-bit outlier-victim-pair (OVP) matrix engine for the ASAP7
kit at 1.0625 GHz (941 ps at the slow corner). Its array of 32 K rows by 12
columns does 384 multiply-accumulates a cycle on one 32-element activation
vector. The core `gemm_core` holds eight copies of one hardened tile,
`gemm_tile` (4 K rows by 12 columns of weight-stationary PEs), and ten
single-port SRAMs: two activation buffers, two weight buffers and two banks
of three accumulator buffers. Data enters and leaves on valid/ready ports, and
software drives jobs and reads their progress through AHB-Lite registers.
Release 1.2 adds a second grade of the same core at 1200 MHz (833 ps at the
slow corner), which takes release 1.1's place on the chip.

<img src="doc/images/gemm_core_1200_layout.png" alt="Routed core of the 1200 MHz grade" width="240">

The picture (`make grade-gemm_core-layout-image`) is the routed core of the
1200 MHz grade (run grade_signoff): the tile column on the east, the
accumulator SRAMs in two facing columns on the west under the thermal
keep-out, the activation SRAMs below them and the weight SRAMs at the foot,
as in releases 1.0 and 1.1. doc/images holds the cores of releases 1.0 and
1.1, both grades' routed tiles and the placed core too.

## Releases

Each release is named by the commit its figures come from and the record
of the run that made them, as listed in the following table. Release 1.1
is the current 1.0625 GHz release and release 1.2 its 1200 MHz grade, and
`make signoff` builds all three.

| Release | Commit of the figures | Run record | Change |
|---|---|---|---|
| 1.0 | f01d797 | runs/release.rst (run release) | first release, both levels signed off |
| 1.1 | 512193c | runs/release_1_1b.rst (run release_1_1b) | PROGRESS register at 0x18 and ID.VERSION 0x02, as an ECO on release 1.0's routed core with M6 and M7 held as released; the release review's findings F1 to F5 |
| 1.2 | 24969af | runs/release_1_2.rst (run release_1_2) | the 1200 MHz grade of release 1.1, both levels built anew from RTL at 833 ps in the released outlines and pins; the 1.1 review's findings G1 to G4 |

An earlier build of release 1.1, commit 7929b3f (runs/release_1_1.rst, run
release_1_1), also ended SIGNOFF PASS but moved 736 of 3,397 released
signal nets on M6 and M7. It is superseded by 512193c and is not a
release. Later commits add simulator runs of release 1.1's bench
(runs/late_sync.rst and runs/pass_wrap.rst) and change no RTL, sign-off
bench, constraint or layout script of either release. `make signoff` from
a clean checkout of 6ecb6c8 (run release_1_1c, runs/release_1_1b.rst,
section 4) ended with exit status 0 in 66 minutes, with the same verdicts
and byte-identical DEFs of both releases. From a clean checkout of a9730ec
on a replaced machine with no build cache (run release_1_1d, section 5),
it ended with exit status 0 in 96 minutes, with the same verdicts and
figures and release 1.0's core DEF.

## Release 1.2

Release 1.2 is the 1200 MHz grade of release 1.1: the same function
(PROGRESS at 0x18, ID.VERSION 0x02) built anew from release 1.1's RTL at
both levels, `gemm_tile_1200` and `gemm_core_1200`, with the compute clock
at 833 ps at SS (specification, section 11, and its design review, rows Q1
to Q10). The grade keeps the released tile's and core's outline, ports,
pins and pin order, which sign-off's frozen check holds against them, so it
drops into release 1.1's place on the chip. Placement, clock trees and
routing are new, SLVT is allowed up to 32% of each level's cells, and no
RTL change was needed (runs/grade_trial.rst). Releases 1.0 and 1.1 still
rebuild byte for byte. `make signoff-1.2` builds the grade after release
1.1, and `make grade-TARGET` runs a target of the tile and core rules
(such as `grade-own-checks` or `grade-views`) on the grade's levels.

The figures below come from the grade's sign-off runs and own checks (run
grade_signoff, runs/grade_signoff.rst). `make signoff` from a clean checkout
of commit 24969af (run release_1_2, runs/release_1_2.rst) built all three
releases and ended with exit status 0 after 139 minutes, with the same
DEFs, verdicts and figures. Later commits add the target of release 1.1's
bench at 833 ps (runs/grade_sim.rst), run CI's sign-off steps three at a
time and add records, and change no RTL, constraint or layout script. Both grade levels ended SIGNOFF PASS, every own
check passed, and signoff/pending is empty. The SRAM-based
timing, power and IR figures are estimates, as for release 1.1.

| Target | Required | Release 1.1 | Release 1.2 (grade) | Run |
|---|---|---|---|---|
| Compute clock, setup at SS | 941 ps (1.1), 833 ps (1.2) | tile +42.5 ps, core +81.6 ps, flat +44.3 ps | tile +30.6 ps, core +27.5 ps, flat +31.9 ps | grade_signoff: sign-off, make grade-flat-timing |
| Hold at FF | 8 ps uncertainty | tile +7.25 ps, core +8.0 ps, flat +8.1 ps | tile +4.2 ps, core +9.0 ps, flat +5.6 ps | grade_signoff |
| Fabric clock, scan shift | 2.0 ns asynchronous, 5.0 ns | met; every chain shifts 256 bits | met; every chain shifts 256 bits | grade_signoff: sign-off, make grade-gemm_core-scan-shift |
| Data port and AHB-Lite budgets | 380 ps, 1.0 ns | met | met | grade_signoff: core sign-off |
| Tile clock latency | 150 to 230 ps at SS | 162.1 to 171.2 ps | 157.0 to 161.4 ps | grade_signoff: make grade-check-latency |
| Skew, adjacent tile pins, insertion | 100 ps, 15 ps, 595 ps | 38.8 ps, 1.2 ps, 400.1 ps at SS | 23.1 ps, 1.3 ps, 408.1 ps at SS | grade_signoff: make grade-check-clock |
| Utilization at floorplan | tile 58%, top 53% | 58.05%, 53.00% | 57.84%, 53.07% | grade_signoff: make grade-check-utilization |
| Outline, ports, pins, pin order | as released | as released | unchanged (frozen, 0 changes) | grade_signoff: sign-off frozen |
| Channels, keep-out | 10 um; nothing on M1 to M5 | 2.19 um; none | 2.19 um; none, abstract open below M6 | grade_signoff: own checks, make grade-views |
| SLVT share | at most 32% a level | 0%, 0% | tile 9.22%, top 10.12% | grade_signoff: make grade-check-slvt |
| Static IR drop | 1% tile, 2% top, 3% | 0.30%, 0.79% | 0.31%, 0.88%, 1.19% together | grade_signoff: sign-off, make grade-check-ir |
| Tile Liberty against flat timing | within 10 ps | 1.9, 1.2, 0.8 ps (SS, TT, FF) | 2.3, 1.4, 0.8 ps (SS, TT, FF) | grade_signoff: make grade-model-compare |
| Accepted vectors, 16 passes of 64 | at least 95% | 96.2% | 96.2% | grade_signoff: bench test=workload |
| Cells | about release 1.1's | 139,533 (8 x 14,709 + 21,861) | 131,869 (8 x 14,161 + 18,581) | grade_signoff: make grade-check-cells |
| Power, workload at TT | none | 156.7 mW | 168.3 mW | grade_signoff: sign-off |
| Bench coverage and mutants | 90%, 85% | 100%; 27 of 30, 20 of 20 | 100%; core 27 of 30, 20 of 20, tile 29 of 30 | grade_signoff: sign-off |

At 833 ps the core draws 168.3 mW at TT on test=workload, 7.4% more than
release 1.1's 156.7 mW at 941 ps, nearly all of it the faster clock. Each
grade tile draws 7.68 mW in its own run (6.90 mW in release 1.1), of which
0.016 mW is leakage against 0.005 mW, since 9.2% of its cells are SLVT.
The core's own leakage at TT is 1.31 mW against 1.30 mW. Leakage at SS is
several times that at TT.

### Findings of the release 1.1 review

- G1, flow aim: the grade's stages before routing time as sign-off does,
  on the Liberty tables alone with no crosstalk, share or stacked-input
  term and fixed port delays, each part with its reason in the settings
  and the layout hook. From the tree on they lie within 22 ps of sign-off
  at the top and 9 ps at the tile, where release 1.0's read 99 to 135 ps
  low at the top (runs/grade_signoff.rst, section 4).
- G2, scan: the grade is built from RTL, and its flops with an
  asynchronous clear stay off the chains as in release 1.0, since ASAP7's
  scan flop has none. The integration notes (section 8) list them and say
  that no fault coverage was computed.
- G3, crossing bounds: the crossing and reset bounds are re-derived at
  833 ps (specification, section 11) and the grade's constraints bound
  every path between clk and hclk, and from the resets, to 833 ps.
- G4: test=progress's reset sweep with a late START synchronizer stays a
  listed miss, unchanged while the bench is locked.

### Open items of release 1.2

Nothing stands in signoff/pending. The open items of release 1.1 hold for
the grade as well (the three core mutants and one tile mutant that survive
the draw, the three reset crossings of scheme "other", the reset ports'
Liberty optimism, the shift-mode comparison of the tile views, the listed
miss of test=progress, the pass count's wrap from a preset only, and what
was not run), with these figures of the grade.

- The core's Liberty views read `hresetn` up to 251.6 ps optimistic at
  SS (260.5 ps in release 1.1; make grade-views).
- Counted from the core's hclk pin, `hready` has -27.9 ps of hold at FF
  in the core's own timing and -37.2 ps in its Liberty view; from the
  constraints' reference register sign-off finds no hold miss
  (integration notes, section 8).
- The tile's hold at FF is 4.2 ps and the flat hold 5.6 ps, less than
  release 1.1's 7.25 and 8.1 ps.
- The four-state check of the locked bench runs at its built-in 941 ps
  clock, not at 833 ps.
- Listed miss: `make gemm_core_1200-sim`, release 1.1's bench runs at
  833 ps, passes 77 of 79 runs and fails test=reset_fabric with the pass
  count preset to 131,064 and 131,071, where the first START after the
  fabric reset takes its base one hclk edge before the preset reaches the
  total register (runs/grade_sim.rst). No pass can be written in that
  window in the design, but the bench is locked, so the target fails and
  stays out of CI and `make signoff`.

## Release 1.1

Release 1.1 adds PROGRESS.PASSES, the passes of the current or last job
written to their accumulator bank, crossed from `clk` to `hclk` as a Gray
count (Garret-GEMM interface, section 3, and specification, section 7).
It is a functional ECO on release 1.0's final core database: the RTL and
testbench changes are patches in `eco/progress/` that the build applies to
a copy, the patched RTL's cones are brought into the released database
with every released cell locked, every released wire on M6 and M7 held,
and the tile is unchanged. Release 1.0's RTL, bench and scripts stay as
they were, and `make signoff` rebuilds its layouts byte for byte.

The figures below come from one `make signoff THREADS=8 SIGNOFF_CORES=8`
from a clean checkout of commit 512193c with an empty build folder and an
empty HOME (run release_1_1b, runs/release_1_1b.rst). It built release 1.0
and then the ECO, and ended with exit status 0 after 76 minutes. gemm_tile,
gemm_core (release 1.0) and gemm_core_progress (release 1.1) each ended
SIGNOFF PASS in their whole sign-off runs, every own check passed, and
signoff/pending is empty. The core's timing, power and IR figures rest on
the kit's SRAM views, which are typical only and derated by 10% in the
constraints, so they are estimates until the chip times the core with the
real SRAMs' views (Garret-GEMM chip integration notes, section 5).

| Target | Required | Release 1.1 | Run |
|---|---|---|---|
| Compute clock, setup at SS | 941 ps | tile +42.5 ps, core +81.6 ps, flat +44.3 ps worst slack, TNS 0 | release_1_1b: sign-off, make progress-own-checks |
| Hold at FF | 8 ps uncertainty | tile +7.25 ps, core +8.0 ps, flat +8.1 ps | release_1_1b: sign-off, make progress-own-checks |
| Fabric clock | 2.0 ns, asynchronous | met in every mode and corner | release_1_1b: core sign-off |
| Scan shift | 200 MHz | met in capture and shift at 5.0 ns; every chain shifts 256 bits in simulation | release_1_1b: sign-off, make gemm_core_progress-scan-shift |
| Data port and AHB-Lite budgets | 380 ps, 1.0 ns | met | release_1_1b: core sign-off |
| Tile clock latency | 150 to 230 ps at SS | 162.1 to 171.2 ps | release_1_1b: make check-latency |
| Skew across the core | 100 ps | 38.8 ps at SS, 22.7 ps at FF | release_1_1b: make check-clock |
| Adjacent tile clock pins | 15 ps | 1.2 ps at SS, 0.8 ps at FF | release_1_1b: make check-clock |
| Insertion delay | at most 595 ps | 400.1 ps at SS | release_1_1b: make check-clock |
| Utilization | tile 58%, top 53% | 58.05%, 53.00% at floorplan (unchanged by the ECO) | release_1_1b: make check-utilization |
| Die area goals | tile 3,625 um2, core 84,900 um2 | 3,586.3 um2, 84,012 um2 | release_1_1b: sign-off goals |
| Channels between tiles | at most 10 um | 2.19 um | release_1_1b: make check-channels |
| Thermal keep-out | no cell or wire on M1 to M5 | none, and the abstract leaves it open below M6 | release_1_1b: make check-keepout, make progress-views |
| SLVT share | at most 32% a level | 0% at both levels | release_1_1b: make check-slvt |
| Static IR drop | 3% (1% tile, 2% top) | tile 0.30%, top 0.79% (estimate) | release_1_1b: sign-off, make check-ir |
| Tile Liberty against flat timing | within 10 ps | 1.9 ps at SS, 1.2 ps at TT, 0.8 ps at FF | release_1_1b: make model-compare |
| Accepted vectors, 16 passes of 64 | at least 95% | 96.2% | release_1_1b: bench test=workload |
| Cells | about 140,000 routed | 139,533 routed (8 x 14,709 + 21,861) | release_1_1b: make check-cells |
| ECO cells added | at most 800, twice the estimate of 400 | 406 added, 35 removed, 0 resized, 0 moved | release_1_1b: sign-off frozen and goals |
| Released placement, ports, pins, outline, clock tree | unchanged | unchanged but for the listed cells and sinks | release_1_1b: sign-off frozen |
| Released M6 and M7 (grid, keep-out crossings, signal wires) | unchanged where the router allows | unchanged: V5 to M7 0 changes, 3,202 signal nets and 9,641 supply lines as released | release_1_1b: sign-off frozen, make progress-upper-layers |
| Power, workload at TT | none | core 156.7 mW (estimate) | release_1_1b: sign-off |
| Bench coverage and mutants | 90% lines and branches, 85% mutants | 100% and 100%; 27 of 30 and 20 of 20 | release_1_1b: sign-off |

Release 1.0's figures are those of its own row in the release table and
its record. Sign-off verdicts and excerpts of the reports are in
`signoff/reports/`. The runs are listed in `runs/runs.csv`, and
`runs/signoff.csv` holds the figures that the sign-off record check
compares against.

### Against the first build of 1.1

The release holds M6 and M7 as released (runs/progress_eco.rst, section
6). Every net with wires there is held while the patch and ECO stages
route the changed nets on M2 to M5, new cells keep off those nets'
pin-layer shapes, and the pass count is placed in an open channel near the
job crossing. The figures of both builds come from their clean release
runs:

| Figure | 7929b3f (run release_1_1) | 512193c (run release_1_1b) |
|---|---|---|
| Signal nets on M6 and M7 changed | 736 of 3,397 | 0 of 3,202; sign-off's frozen check keeps V5, M6, V6 and M7 |
| Cells added, removed, moved | 474, 35, 0 | 406, 35, 0 |
| Nets rerouted (frozen check) | 2,010 | 712 |
| Core setup at SS, sign-off | 20.3 ps | 81.6 ps |
| Core hold at FF, sign-off | 9.6 ps | 8.0 ps |
| Flat func setup at SS, hold at FF | 27.7 ps, 8.1 ps | 44.3 ps, 8.1 ps |
| Power, workload at TT | 156.7 mW | 156.7 mW |
| Chain of the 35 new compute flops | chain 4, 3,401 flops, inverted | chain 1, 3,401 flops, inverted |

### Changed from release 1.0

- PROGRESS at 0x18 and ID.VERSION 0x02, with a design review of the
  change (doc/design_review.rst, rows P1 to P4). The lag bound is five hclk
  cycles. The ECO adds 108 registers: 35 join scan chain 1 and 70 chain 8,
  and three flops with asynchronous clears stay off the chains (runs
  progress_eco.rst).
- The ECO holds every released wire on M6 and M7, and sign-off's frozen
  check keeps V5 to M7 unchanged.
- The core's abstract leaves the keep-out open on M1 to M5 with an OVERLAP
  footprint, and the read-back checks the abstract and the GDS there
  (finding F1).
- The README names releases by commit (F2), and the release record gives
  make's exit status (F3).
- Stage keys cover every script a stage runs and hold no build folder path
  (F4, runs/stage_keys.rst).
- The ECO and fill stages time the routed layout as sign-off does, within
  3.7 ps of it at the top and 1.4 ps at the tile (F5,
  runs/flow_timing.rst).

### Open items

Nothing stands in signoff/pending. The following are known and left as
they are.

- Three mutants survive the sign-off command's draw at the core and one at
  the tile, caught by checks inside the units in the simulator's bench, as
  in release 1.0 (runs/mutants.rst).
- Three reset crossings of scheme "other" are taken on their reasons
  (specification, section 7).
- The core's Liberty views read the reset ports up to 260.5 ps optimistic
  at SS (257.6 ps in release 1.0's), since a Liberty check cannot carry
  their bound. The chip must time the resets from the netlist and SPEF.
- In shift mode the open timer used for flat timing passes no clock
  through a clock gate held open by `scan_en`, so the shift comparison of
  the tile views covers only the ungated tile ports.
- The stages up to detailed routing still time with the layout tool's aim
  at sign-off, about 65 ps more pessimistic at the top.
- test=progress's compute reset sweep fails with the START request's
  synchronizer resolving late, since it places the write edge of pass 0
  from an earlier job's START latency, so `make progress-late-sync` keeps
  that one synchronizer on time in test=progress (runs/late_sync.rst).
- The pass count's carry across 0 is run only from a preset near the end
  of its range, not by 131,072 written passes (runs/pass_wrap.rst).
- Not run: dynamic IR drop, antenna checks (the kit has none), test pattern
  generation, and a synchronizer stage that settles after the next stage
  has sampled it.

### RTL freeze

The RTL is frozen from commit 30ea13c on. A change of the RTL needs a
reason from a sign-off report, a design review row or a failing test, given
in its commit message. Release 1.1's change stands as a patch in
`eco/progress/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | Verilog of the tile (rtl/tile), the top (rtl/core) and the wrappers (rtl/lib), as in release 1.0 |
| eco/progress/ | RTL and testbench patches of release 1.1 |
| tb/ | Testbench, reference model, checks inside the units, four-state check and the SRAM and clock gate models |
| constraints/ | SDC of both levels in the modes func, capture and shift, for both grades |
| flow/ | Layout scripts and settings of each level, the release 1.1 ECO (flow/gemm_core_progress), the 1200 MHz grade's levels (flow/gemm_tile_1200, flow/gemm_core_1200) and the hand-off views |
| tools/ | The tool commands, the synthesis script, hooks and the tool versions |
| scripts/ | The project's own checks, flat timing, the view read-back and the writer of the sign-off report excerpts |
| designs/, signoff/ | Design descriptions, sign-off configurations, locked limits, pending items and report excerpts |
| doc/ | Specification, interface, port budgets, design review and integration notes |
| runs/ | Table of runs and a record of each run that decided something |

## Building

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD and KLayout, the synthesis, layout, simulation and equivalence
tools named in `tools/README.rst`, Python 3 and Z3 for the ECO's netlist
patch, `patch` and `rsync`, and the `signoff` command, which is the
project's sign-off.

| Command | What it does |
|---|---|
| `make place` | both levels of both grades from RTL through detailed placement into `build/` |
| `make signoff` | release 1.0 (`make signoff-1.0`: both levels to GDS, each level's whole sign-off run, tile first, the own checks and the hand-off views) and then release 1.1 (`make signoff-1.1`: the ECO on release 1.0's core, its sign-off run, own checks, M6 and M7 comparison and views) and release 1.2 (`make signoff-1.2`: both grade levels to GDS, their sign-off runs, own checks and views) |
| `make grade-TARGET` | a target of the tile and core rules, own checks or views on the grade's levels, such as `grade-gemm_core-final`, `grade-own-checks` and `grade-views` (into `build/views-1.2/`) |
| `make gemm_tile_1200-paths`, `make gemm_core_1200-paths` | the worst setup path of each path class of the placed grade levels |
| `make progress-final` | the release 1.1 ECO database from release 1.0's core |
| `make progress-views` | release 1.1's hand-off views into `build/views-1.1/`, read back |
| `make progress-bench-sim`, `make progress-four-state`, `make progress-random-start` | the release 1.1 testbench in the simulator |
| `make progress-late-sync`, `make progress-wrap` | the release 1.1 testbench with synchronizers that resolve late, and with the pass count preset near the end of its range |
| `make own-checks` | the project's own target checks on the routed layouts |
| `make views` | the hand-off views of both levels into `build/views/`, read back |
| `make gemm_tile-equiv`, `make gemm_tile_1200-equiv` | equivalence of each grade's placed tile netlist and its RTL |
| `make bench-sim`, `make four-state`, `make random-start` | the testbench in the simulator |

The thread count is pinned at 8 (`THREADS`, `SIGNOFF_CORES`), so that runs
repeat exactly. Stages are redone when the content of their inputs changes.

The test command is `bash .ci/run`. It runs the tile flow through global
placement with its checks, the equivalence check, the simulator runs of
both releases (release 1.1's also with synchronizers that resolve late and
with the pass count preset near its end), the top through placement on the
tile's views, the release 1.1 synthesis, the floorplan checks of both
levels, the grade's tile through global placement with its checks and
equivalence and its core through placement, `signoff run --only
lock,design,bench,coverage,mutants` on both levels of both grades and on the
release 1.1 configuration, and `signoff run --early` on both levels of both
grades, the sign-off runs three at a time. It passed 38 of 38 steps on
commit 651a908 in 19.5 minutes beside a release run and on commit bd8abf3
in 24.2 minutes alone (runs/release_1_2.rst, section 4).
