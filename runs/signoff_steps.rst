make signoff in side-by-side steps
==================================

``make signoff`` used to build and sign off releases 1.0 to 1.4 one step
after another, and took 15,117 s in run release_1_4. It now runs its 28
steps (layout builds, sign-off runs, own checks, trials, simulator runs
and view sets) as make's dependencies allow. Each step waits in
``scripts/run_step.py`` until the cores and memory it is given are free
in a pool of the machine's 15 cores and its memory less 4 GB. Layout
builds keep 8 threads (``THREADS``) so that their databases repeat, sign-off
runs take 4 cores (``SIGNOFF_CORES``), own checks 2 and simulator runs 2.
Each step logs to ``build/make-signoff/STEP.log``, a failed build stops
the steps that read it, and any failed step fails the target at the end
with its release and step named.

Two runs were made from clean clones with an empty build folder and an
empty HOME, beside the locked limits, with the command::

  make signoff

The first two (runs signoff_steps and signoff_steps_b) each found a
dependency that the step graph lacked. The third (run signoff_steps_c) is
the measure.

1 Run signoff_steps
-------------------

The first run, on commit f13317c, built every level, and all eight
sign-off runs ended SIGNOFF PASS with the lock and record checks. Every
final DEF equalled run release_1_4's (``sha256sum -c`` on the ten DEFs,
all OK). Release 1.4's view step failed, because it compares the 1.4
core's abstract with release 1.3's, and release 1.3's view step had not
yet run:

::

  FAIL views-1.4: the core's abstract differs from release 1.3's
  [23:52:37] FAIL  release 1.4, step 1.4-views in 251 s, exit 2 (log build/make-signoff/1.4-views.log)

Release 1.3's views were written four minutes later. The run was stopped
at 2 h 14 min while the own checks of releases 1.3 and 1.4 still ran, and
was not timed to its end. The steps' times are listed in the following
table (start and end in UTC).

================  =========  =====  ========  ========  =====
Step              Verdict    s      Start     End       Cores
================  =========  =====  ========  ========  =====
1.2-tile-build    pass       79     21:47:31  21:48:49  8
1.0-tile-build    pass       54     21:48:51  21:49:44  8
1.0-core-build    pass       181    21:49:45  21:52:46  8
1.1-build         pass       144    21:52:46  21:55:09  8
1.2-core-build    pass       179    21:55:10  21:58:08  8
1.3-tile-build    pass       92     21:58:09  21:59:41  8
1.0-tile-signoff  pass       624    21:58:11  22:08:35  4
1.3-core-build    pass       225    21:59:41  22:03:27  8
1.3-trials        pass       634    22:03:27  22:14:01  8
1.4-build         pass       75     22:14:02  22:15:17  8
1.2-tile-signoff  pass       776    22:14:02  22:26:58  4
1.1-signoff       pass       2,309  22:15:18  22:53:47  4
1.0-core-signoff  pass       2,315  22:15:18  22:53:52  4
1.2-core-signoff  pass       2,071  22:26:59  23:01:30  4
1.3-tile-signoff  pass       575    22:53:47  23:03:22  4
1.4-sim           pass       309    22:53:48  22:58:57  2
1.0-checks        pass       1,161  22:53:53  23:13:13  2
1.1-checks        pass       1,189  22:53:53  23:13:42  2
1.2-checks        pass       1,477  23:01:30  23:26:07  2
1.1-views         pass       190    23:03:22  23:06:32  8
1.4-signoff       pass       2,318  23:06:32  23:45:09  4
1.3-core-signoff  pass       2,245  23:13:14  23:50:39  4
1.0-views         pass       196    23:45:10  23:48:25  8
1.4-views         fail       251    23:48:26  23:52:37  8
1.2-views         pass       228    23:52:39  23:56:27  8
1.3-views         pass       270    23:56:27  00:00:58  8
1.3-checks        stopped    643    23:50:39  00:01:22  2
1.4-checks        stopped    972    23:45:10  00:01:22  2
================  =========  =====  ========  ========  =====

The builds took 28 minutes in all. The sign-off runs of the cores took
35 to 39 minutes each at 4 cores, against 19 to 21 minutes at 8 in run
release_1_4. The run showed three faults of the schedule besides the
missing dependency:

- The tape-out tile's sign-off run, which both release 1.3's and release
  1.4's core runs wait for, waited 54 minutes behind the core runs of
  earlier releases, which had asked first.
- A view step took the cores that release 1.3's tile run freed, before
  the core runs that make started at that moment had asked for them.
- The memory given to each own check (8 GB) held release 1.3's core run
  back for ten minutes, while the machine used 14 GB of its 47.

For its first 45 minutes other runs shared the machine (the power report's
and its trials' timing runs, at 4 threads each), and the load reached 20.1
on 15 cores. Afterwards it stayed at 8 to 14.6. Memory in use peaked at
41.6 GB with those runs and 35.4 GB without, with three core sign-off runs
side by side.

The fixes went into commit 03e37be. Release 1.4's view step waits for
release 1.3's, a tile's sign-off run has priority over core runs, a core
run is given 12 GB and an own check 4 GB, and a step starts only when it
has fitted at two polls in a row, so that the steps which make starts as
another ends ask first. CI checks the new wait (``tests/run_step_check.sh``).
That check was later taken out of the repository and of CI, because tests
of the build scripts are outside the deliverable.

2 Run signoff_steps_b
---------------------

The second run, on commit 03e37be, started the tape-out tile's sign-off
run at once after its build, as its new priority allows. It failed at
once on the design and bench files, because the tile's design and bench
are release 1.1's patched copy, which release 1.1's build makes and which
did not exist yet:

::

  FAIL  design       2 of 4 items passed, 0 s
          fail files: 3 named files do not exist: build/gemm_core_progress/src/rtl/lib/clock_gate.v, ...
  SIGNOFF FAIL gemm_tile_1200_spare (not signed off): 20 passed; failed: design, bench, ...
  [00:14:47] FAIL  release 1.3, step 1.3-tile-signoff in 565 s, exit 1 (log build/make-signoff/1.3-tile-signoff.log)

In run signoff_steps that run had started after release 1.1's build by
chance. The run was stopped at 16 minutes. In commit 68019be the grade's
and the tape-out tile's sign-off steps wait for release 1.1's build and
make the patched copy themselves, so that ``make signoff-1.2`` and
``signoff-1.3`` have it too. The new records of this run show what the
builds use: 1.3 to 2.1 cores busy on average and at most 1.9 GB in their
largest process, against the 8 threads they are pinned at, and a tile's
sign-off run 4.0 to 4.3 cores at 4 and 2.7 GB.

CI ran beside run signoff_steps_b on commit 03e37be,
from a clean clone with an empty HOME, and passed 56 of 56 steps in 979 s
(run ci_steps).

3 Run signoff_steps_c
---------------------

The third run, on commit 68019be, ended with exit status 0 in 9,038 s
(2 h 31 min), against 15,117 s for run release_1_4, and every step passed:

::

  steps ran from first start to last end in 9035 s
  make signoff: every step passed
  exit 0 seconds 9038

All eight sign-off runs ended SIGNOFF PASS with the lock and record
checks, and both trials ended SIGNOFF PARTIAL with the four checks they
ask for passed. Every final DEF equals run release_1_4's, and the
committed generated files (pictures, lists of the metal reach) were
written again unchanged, as ``git status`` showed nothing after the run.

::

  SIGNOFF PASS gemm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS gemm_core: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS gemm_core_progress: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS gemm_tile_1200: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS gemm_core_1200: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS gemm_tile_1200_spare: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS gemm_core_1200_spare: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS gemm_core_1200_metal: 31 passed; not applicable: antenna, rebuilt, faults
  gemm_tile/6_final.def: OK              (d2cf9375)
  gemm_core/6_final.def: OK              (7f3af3ca)
  gemm_core_progress/6_final.def: OK     (81f207c6)
  gemm_tile_1200/6_final.def: OK        (ad0f50ad)
  gemm_core_1200/6_final.def: OK        (f987c8a1)
  gemm_tile_1200_spare/6_final.def: OK  (9e1c9648)
  gemm_core_1200_spare/6_final.def: OK  (7358d090)
  gemm_tile_1200_spare_trial/7_1_metal.def: OK  (930fa363)
  gemm_core_1200_spare_trial/7_1_metal.def: OK  (e14bb7c4)
  gemm_core_1200_metal/6_final.def: OK  (3815e638)

The steps are listed in the following table with the cores each was
given, the cores its processes kept busy on average and its largest
process's memory.

================  ======  =====  =====  ==========
Step              s       Cores  Busy   Largest GB
================  ======  =====  =====  ==========
1.0-tile-build    55      8      1.9    0.6
1.0-tile-signoff  615     4      3.8    2.2
1.0-core-build    211     8      2.0    1.5
1.0-core-signoff  2,354   4      4.1    9.0
1.0-checks        1,278   2      1.5    1.8
1.0-views         205     8      1.5    1.1
1.1-build         161     8      1.3    1.9
1.1-signoff       2,421   4      4.1    11.1
1.1-checks        1,233   2      1.5    1.8
1.1-views         202     8      1.5    1.1
1.2-tile-build    66      8      1.6    0.7
1.2-tile-signoff  720     4      3.9    2.6
1.2-core-build    203     8      1.7    1.6
1.2-core-signoff  2,220   4      4.1    13.3
1.2-checks        1,438   2      1.6    1.9
1.2-views         250     8      1.4    1.2
1.3-tile-build    97      8      1.4    0.7
1.3-tile-signoff  653     4      3.8    2.8
1.3-core-build    248     8      1.5    1.5
1.3-core-signoff  2,385   4      4.2    11.8
1.3-checks        1,513   2      1.5    1.9
1.3-trials        625     8      3.4    8.0
1.3-views         255     8      1.4    1.2
1.4-build         89      8      1.1    2.1
1.4-signoff       2,436   4      4.2    10.8
1.4-checks        1,724   2      1.5    1.9
1.4-sim           373     2      1.5    0.4
1.4-views         284     8      1.4    1.2
================  ======  =====  =====  ==========

The builds ended after 20 minutes (00:38), the core sign-off runs ran
three at a time from 00:42 to 02:08, and the own checks and views ended
at 02:49. CI ran beside the run from 00:34 to 00:49 (run ci_steps_b,
commit 4385525, 56 of 56 steps in 920 s), when the load reached 28.4.
After that the load stayed at or below 16.2, and memory in use peaked at
42.7 GB of 47 GB with three core sign-off runs side by side.

The run still left cores idle. The builds hold 8 cores and keep 1.1 to
2.0 busy, and a step of a higher priority that does not fit stops every
lower one: the release 1.3 trials (8 cores) waited from 01:28 to 02:00
while two core runs held 8 cores, and the own checks and views waited
behind them with 7 cores free and a load of 8. Release 1.4's sign-off run
waited 31 minutes for the earlier releases' core runs, which asked first.
The view steps keep their 8 threads for 1.4 busy cores. These are left
as they are. Giving each kind of step the cores its processes use, and
letting a lower step take cores that the waiting higher step cannot use
yet, would shorten the run, and was not tried.

CI on commit 4385525 (``bash .ci/run`` from a clean clone with an empty
HOME) passed 56 of 56 steps in 920 s beside this run, and on 03e37be 56
of 56 in 979 s beside run signoff_steps_b (run ci_steps).
