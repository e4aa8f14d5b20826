Release 1.1 bench of PROGRESS
=============================

Release 1.1 adds PROGRESS.PASSES at offset 0x18 and raises ID.VERSION to
0x02 (Garret-GEMM interface, section 3). The release 1.0 testbench is
frozen, so its changes are the patch ``eco/progress/tb.patch``, which
``make progress-sources`` applies after the RTL patch to the copy in
build/gemm_core_progress/src. All runs below read that copy, made from the
RTL patch of commit 2639d64 (sha256 ac87621f..., with the binary twin of
the pass count and the registered total) and the bench patch (sha256
fc94d84c...).

1 Checks
--------

Every PROGRESS read in every run is held to a model of the values that
PASSES may read at the edge that ends the read's address phase. A pass may
count once its last vector has been taken 46 clk cycles before, and must
count from the fifth hclk edge after res_valid rises, since the result
phase starts only after the last pass is written. From the edge at which
DONE is set (irq, or the first STATUS read that shows it) PASSES must read
P. The value may never fall within a job, never exceeds the passes that can
have been written before a compute reset, and is 0 from a fabric reset to
the next accepted START. A check bound inside ``gemm_core`` in the simulator
targets holds every read to the drain's pass strobe itself, with the lag
bound of five hclk edges that the interface gives since commit 0492714
registered the decoded total. The checks are listed in the following
table.

=====================================  ===============================  ===================================================
Check                                  Runs                             Rule held
=====================================  ===============================  ===================================================
ID reads 0x0000020C, 0x18 mapped,      test=regs                        register table, writes to ID and PROGRESS ignored
0x19, 0x1B and 0x1C in error, writes                                    with OKAY, also while BUSY and directly behind
to PROGRESS and ID ignored                                              START
PROGRESS read behind every START       every run (write_start), regs    0 directly behind an accepted START
Range model on every read              every run                        0 until the first pass, never falls, never ahead
                                                                        of the passes written, lag, P from DONE on, 0
                                                                        after hresetn
Every count seen once                  workload, passes, progress       reads back to back show 0 to P with none skipped
Compute reset while idle               reset_compute, progress          PASSES unchanged
Compute reset across the write of      progress                         0 with rst_n low before the edge that writes pass
pass 0, 21 steps of 150 ps at four                                      0, 1 from that edge on (edge placed four clk
clk phases                                                              cycles ahead of res_valid)
START directly after DONE              progress                         the first START taken after DONE reads 0 behind it
First access after hresetn             reset_fabric, reset_both,        a PROGRESS read held two wait states returns 0
                                       progress
PASSES after the DONE crossing sweep   reset_done                       P after either outcome of a compute reset there
PASSES after the START crossing sweep  reset_start                      0 after a START taken as the reset enters
PROGRESS known after both resets       four-state                       0, with the unreset base masked
irq in fabric reset                    every run, progress              0 from the first hclk edge after hresetn falls
One job of P 65,536                    full_count (simulator only)      bit 16 of PASSES, 65,536 after DONE
Unit check ``pass_progress_check``     simulator targets                every read within the strobe's count and its lag
=====================================  ===============================  ===================================================

The bench adds one sign-off run, test=progress, which brings the design
description's list to twelve runs. test=full_count takes about 3.6 minutes
in the simulator with the unit checks, so only ``make progress-bench-sim``
runs it.

2 Runs
------

``make progress-bench-sim progress-random-start progress-four-state
progress-four-state-x`` (run progress_sim, logs under
/var/cache/garret-gemm/bench11/sim-progress) passed all 33 runs in 4 min
1 s. test=full_count alone took 216 s in a run of its own. test=workload
printed accept_pct 96.2 and 1,376 cycles, as in release 1.0. test=progress
printed these lines for the compute reset sweep and the START after DONE.

::

  pass 0 written 96.852 ns after START at clk phase 0.05 ns
  rst_n from -1.5 to 1.5 ns about that edge, PASSES after it: 0 0 0 0 0 0 0 0 0 0 1 1 1 1 1 1 1 1 1 1 1
  START taken at attempt 3 of the result phase, PASSES 3 just before it

The sign-off command was run with ``--only design,bench,coverage,mutants -j
4`` (run progress_signoff, folder /var/cache/garret-gemm/bench11/so). The
figures of release 1.0 (runs core_bench and core_mutants) and release 1.1
are given in the following table.

=================  ====  =======  =====  ========  ================  ===============  ======
Bench              Runs  Sim (s)  Lines  Branches  Mutants           Control mutants  Time
=================  ====  =======  =====  ========  ================  ===============  ======
release 1.0        11    0.785    100%   100%      90.0% (27 / 30)   100% (20 / 20)   305 s
release 1.1        12    1.040    100%   100%      90.0% (27 / 30)   100% (20 / 20)   292 s
=================  ====  =======  =====  ========  ================  ===============  ======

Sim is the simulation time of all runs together (rtl_simulation_s in the
report), against the 40 s of the design description. The bench check
itself took 44.2 s, most of it the build. The three survivors are those of
release 1.0 (the feeder's flight count, the swap gate clock of ``u_tile7``
and ``u_acc_b1.chip_enable``), which the unit checks cover. The draw held
three mutants in lines that the RTL patch adds or widens: bit 2 of the pass
crossing's next binary count stuck at 0 and the reset value of the drain's
``write_last`` stuck at 0, both caught by test=workload, and the read
select of ``ahb_regs`` stuck at 0, caught by test=regs.

A second draw (``--only mutants --seed 2``, run progress_seed2, folder
/var/cache/garret-gemm/bench11/so_seed2) first left the fabric reset
synchronizer's second stage without its reset among its survivors. That
stage then asserts one hclk edge late, and irq stays high for one edge
more. The frozen bench allowed irq two edges of fabric reset, whereas the
Garret-GEMM interface, section 5, gives the first edge. The bound was
tightened to the first edge, and test=progress now asserts hresetn with
DONE and irq high. On the copy of that fault below the frozen bound passed
test=progress and the new one failed it. The second draw then caught 29 of
30 mutants and 18 of 20 in control logic, and its three survivors lie in
the skew feeder's flight count, beside the first draw's survivor 7.

3 Bad inputs
------------

Each check was run on a copy of the patched RTL spoiled by hand under
/var/cache/garret-gemm/bench11/bad, in the simulator, either with the unit
checks or with the sign-off files alone. Every run in the following table
ended with BENCH FAIL, and the table gives the first line it printed.

======================  ======================  ==============================================================
Copy                    Run                     First line
======================  ======================  ==============================================================
PASSES off by one       regs                    ``PASSES 1 with at most 0 passes written``
base 0 at START         regs                    ``PASSES 1 with at most 0 passes written``
base never taken        regs, with unit checks  ``PROGRESS read 000Xxxxx, PASSES [16:0] alone expected``, then
                                                ``u_pass_progress_check: PROGRESS read 000Xxxxx``
count cleared by the    reset_compute           "PASSES fell from 2 to 0", then "read PROGRESS ...: expected
compute reset                                   00000002, seen 00000000" (idle reset)
read behind START not   regs                    "PASSES 1 with at most 0 passes written", then "read
forced to 0                                     PROGRESS ...: expected 00000000, seen 00000001"
strobe not gated by     progress                "PASSES 1 after rst_n fell -0.900 ns from the edge that
the compute reset                               writes pass 0"
the same                progress, unit checks   ``u_pass_progress_check: PASSES 1 with 0 passes written``
flag not cleared by     reset_fabric,           "PROGRESS read 000Xxxxx", and in four-state "PROGRESS read
hresetn                 four-state              000Xxxxx after both resets, expected 00000000"
VERSION 0x01            regs                    ``read ID ...: expected 0000020c, seen 0000010c``
0x18 decoded as error   regs                    ``read PROGRESS ...: expected OKAY, seen ERROR``
PROGRESS write takes    regs, with unit checks  "PASSES fell from 1 to 0", then "u_pass_progress_check:
the base                                        PASSES fell from 1 to 0"
hrdata[16] dropped      full_count              ``PASSES fell from 65526 to 0``
base taken at the       progress                "pass 0 lost with rst_n falling 0.300 ns after the edge that
compute reset                                   writes it"
bit 0 of the total      workload                "PASSES of job 1 (P 16) read as 0 2 4 6 8 10 12 14 16, every
dropped                                         count from 0 expected"
START taken while BUSY  progress                a wrong result beat, then "START of job 11 taken at attempt 0,
                                                not directly after DONE"
base taken only when    reset_start             ``PASSES 1 with at most 0 passes written``
START goes to clk
flag never set          progress                ``PASSES 0 where 6 passes were written 5 hclk edges before``,
                                                later ``PASSES 0 late in a job of three passes``
four more total stages  progress                ``PASSES 5 where 6 passes were written 5 hclk edges before``
30 more total stages    progress                the same, then "PASSES 5 from the DONE edge at 495.000 ns on,
                                                P 6 expected"
two more total stages   workload, unit checks   "u_pass_progress_check: PASSES 0, 1 passes written 5 hclk
                                                edges before the read"
fabric reset            progress                ``irq 1 2 hclk edges into the fabric reset``
synchronizer's second
stage not reset
======================  ======================  ==============================================================

``make progress-four-state-x`` failed its check as it must, with hresetn
unknown during reset. The unit check and the model each printed every one
of their messages in these runs.

4 Failed or not checked
-----------------------

An earlier draft of the RTL patch took the strobe from the drain's flops
without the compute reset. With rst_n falling in the cycle before the edge
that writes the last row of pass 0, the wrappers held the macros' enables
low and the row was not written, but the count took the pass. The unit
check failed on test=progress, and the draft was changed to gate the
strobe. The copy "strobe not gated" above restores that draft's line.

With two more total stages the lag grows to six hclk edges, which the unit
check catches and the sign-off files alone do not, since their bound rests
on res_valid, four clk cycles after the write. With one more stage every
run passes, because the simulator never resolves a synchronizer late, so
the lag is then five edges and within the bound. The late case of the bound
is thus not exercised by these runs. ``make progress-late-sync`` (record
"Release 1.1 bench with synchronizers that resolve late") runs the bench
with a model of the synchronizer that resolves late, and fails that copy in
15 of its 24 runs. The wrap of the 17-bit count needs 131,072 passes and
was not run here; ``make progress-wrap`` (record "Release 1.1 bench with
the pass count across the end of its range") presets the count near the end
of its range instead. Gate-level simulation was not part of these sign-off
groups.
