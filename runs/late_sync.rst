Release 1.1 bench with synchronizers that resolve late
======================================================

The lag bound of PASSES (Garret-GEMM core specification, section 7) allows
one hclk edge for a first synchronizer stage that samples a changing bit and
settles to the old value. The simulator never does that, so the late case
of the bound was not exercised, and a copy of the patched RTL with one more
register stage behind the pass crossing (``lag_one``) passed every run with
the unit checks (record "Release 1.1 bench of PROGRESS", section 4). This
record gives the runs of a bench model that makes the late case happen.

All runs were made on the patched copy of commit fa36713 in the simulator,
with the unit checks of ``tb/gemm_core_checks.sv`` bound, at the clk period
of 0.941 ns. No sign-off run was made, since the model is not part of the
sign-off bench and no design file changed.

1 Model
-------

The patch ``eco/progress/tb_late_sync.patch`` adds
``tb/late_sync/sync_2ff.sv`` to the patched copy. It has the ports and the
function of ``rtl/lib/sync_2ff.v``, which it replaces in these runs only.
At each edge where a bit of the input differs from the first stage, the
first stage keeps the old value at half of such edges, drawn from the
simulator's seed (``+late_sync_pct`` gives another share), and takes the new
value at the next edge. ``+late_sync_skip`` keeps named instances on time.
At the end of a run each instance prints its path and how many of the
changes it sampled resolved late. The core has four such synchronizers: the
START request (hclk to clk), the DONE toggle and the Gray pass count (clk to
hclk), and the compute reset's view in the fabric domain.

``make progress-late-sync`` runs the eleven sign-off runs and test=progress
at the seeds 1 and 2 with the model. A run passes when the simulator exits
0, the bench's last line is BENCH PASS, all four instances print their
count, and at least one change resolved late. test=random reseeds the
simulator's draws from its own ``+seed``, so its late draws are the same at
both seeds.

2 Runs on the patched copy
--------------------------

Run late_sync was ``make progress-late-sync``, which passed all 24 runs in
17 s (logs ``build/sim-progress/late-*.log``), with 11 to 324 late
resolutions a run.

Run late_sync_all (scratch script ``run_all.sh`` in
/var/cache/garret-gemm/work/late, logs in its folder ``logs``) ran the same
twelve runs at seeds 1 and 2 with all four synchronizers late. Eleven
passed at both seeds. test=progress failed at both, with eight errors each
in its compute reset sweep, such as the following.

::

  ERROR 24699.000 ns [progress] PASSES 1 after rst_n fell -0.900 ns from the edge that writes pass 0
  BENCH FAIL 8 errors, first at 10795.000 ns: pass 0 lost with rst_n falling 0.600 ns after the edge that writes it

The sweep finds the edge that writes pass 0 from an earlier job of the same
shape at the same clk phase (res_valid rises four clk cycles after it), and
then places the compute reset from 1.5 ns before to 1.5 ns after that edge
in later jobs. A late START request moves a job's whole compute side by one
clk cycle, so the edge of a later job can lie one cycle from the one found.
The counts of the following table, from run late_sync_all, show that the
request's synchronizer alone makes the errors.

===============================================  ======  ====================
Synchronizers late in test=progress              Seeds   Result
===============================================  ======  ====================
all four                                         1, 2    BENCH FAIL, 8 errors
only the START request                           1 to 4  BENCH FAIL, 8 errors
all but the START request                        1 to 4  BENCH PASS
===============================================  ======  ====================

Run with ``+error_limit=1000`` so as not to stop at the eighth error, the
sweep gave 10 errors at seed 1 and 11 at seed 2, all of them the sweep's
two kinds above, and none from the unit check ``pass_progress_check``,
which holds every PROGRESS read to the drain's own pass strobe gated by the
compute reset. The sweep's outcomes mixed 0 and 1 over the steps within one
clk period of the edge found, as in this line of seed 2.

::

  rst_n from -1.5 to 1.5 ns about that edge, PASSES after it: 0 0 0 0 0 0 0 0 0 0 0 1 1 1 0 0 1 1 1 1 1

The errors are thus a limit of the sweep, which needs a fixed START
latency, and the unit check found no count that the writes did not make.
``make progress-late-sync`` therefore keeps the request's synchronizer on
time in test=progress, and the sweep's run with a late START request stands
as a listed miss. The other eleven runs take the START request late as
well.

With the request on time, test=progress drew 106 to 122 late resolutions
of the pass count, 50 to 58 of the DONE toggle and 80 to 92 of the compute
reset's view at seeds 1 to 4, and every check of the bench and of the unit
check ``pass_progress_check`` held, among them the lag of five hclk edges
and PASSES = P from the first read that shows DONE.

The test command, ``bash .ci/run`` in a clean clone of commit 34e90bc
with an empty build folder and an empty HOME at 4 threads, ran the target
among its 27 steps, and all 27 passed in 1,074 s.

3 Bad inputs
------------

Run late_sync_bad ran ``make progress-late-sync`` on copies outside the
build (folder /var/cache/garret-gemm/work/late/bad), with ``-o
progress-sources`` and ``PROGRESS_SRC`` pointing at the copy. The results
are given in the following table.

=========================================  ==============  ======================================================
Copy                                       Failed runs     First error or message
=========================================  ==============  ======================================================
``lag_one``: one more stage behind the     15 of 24        "u_pass_progress_check: PASSES 0, 1 passes written 5
pass crossing                                              hclk edges before the read"
patched copy without the model             target stops    ``FAIL no late synchronizer model in the patched copy``
patched copy, every instance kept on time  1 of 1          ``FAIL regs-late1 (..., 4 counts, 0 late)``
(test=regs only)
=========================================  ==============  ======================================================

Each of the 15 failing runs of ``lag_one`` failed first in the unit check,
with "PASSES p, p + 1 passes written 5 hclk edges before the read" for p of
0 or 1.

Without the model, ``lag_one`` passed every run with the unit checks
(record "Release 1.1 bench of PROGRESS", section 4). With the model and
without the unit checks, as the sign-off bench runs, it passed
test=workload and test=progress at seeds 1 and 2 (run late_sync_bad, logs
``sim/ports-*`` in /var/cache/garret-gemm/work/late), since the sign-off
bench's bound rests on res_valid. The late case is thus caught only by the
unit check.

4 Not run
---------

The model settles a late stage to the old value only. A stage that settles
to the new value after the second stage has sampled it is the failure that
the synchronizer's resolution time bounds, and it was not modeled. The
reset synchronizers (``reset_sync``) were not given late releases. The runs
from random start states and the four-state check were not run with the
model, nor was the sign-off bench in Verilator.
