Release 1.4 bench
=================

The bench of release 1.4 is the patch ``eco/metal/tb.patch`` on release
1.1's patched bench, applied by ``make metal-sources`` after release 1.1's
patches and the RTL patch ``eco/metal/rtl.patch``. It was written from the
interface (section 3, STATUS.ERROR) and the design review rows W1, W4 and
W5. All runs below were made on the patched copy of the final bench patch
(sha256 c40aecf3), before its commit 033541d, at a clk period of 0.833 ns.

1 Cases
-------

Sign-off's bench takes at most twelve runs, and the design file already
names twelve, so the new cases run inside two of them. Each also runs
alone by name in the own runs.

=================  ==================  ==================================================================
Case               Inside              What it does
=================  ==================  ==================================================================
error_kinds        test=regs           every error kind of the interface's error table (unmapped and
                                       unaligned addresses, wrong sizes, writes and START while BUSY,
                                       a write pipelined behind START, CTRL writes while the compute
                                       side is in reset), with STATUS read just before and after and
                                       every other register checked unchanged (W4)
error_clear        test=regs           ID 0x0000030C, writes of 1 to ERROR alone, with DONE and with
                                       ABORTED, next to a read in both orders, a STATUS read in the
                                       second ERROR cycle, a clear behind an error and an error behind a
                                       clear, five errors back to back, ERROR kept through rst_n and
                                       cleared by hresetn
error_reset        test=reset_fabric   three errored accesses whose address phase ends at the first hclk
                                       edge after hresetn rises, at release phases of 0.05, 0.25, 0.5,
                                       0.75 and 1.0 ns after the edge, each followed by a STATUS read,
                                       a clear and a read (W1)
=================  ==================  ==================================================================

The bench's ERROR model is fed from the ports at every hclk edge, and every
OKAY STATUS read checks bit 3 against it. The port-level assertion of W5
fails a run where the data phase of a STATUS write with ``hwdata[3]`` high
ends at an edge that ends the first cycle of an ERROR response. The unit
check ``error_flag_check`` in ``gemm_core_checks.sv``, bound only in the
own runs, holds ``error_q`` to its set and clear and checks that the two
never meet.

Two misses of the released bench are mended in the 1.4 bench only, and
stay listed against releases 1.1 to 1.3. The compute-reset sweep of
test=progress now takes the edge that writes pass 0 from each job's own
rise of ``act_ready`` (81.634 ns after it in a reference job, at all four
clk phases), so it no longer assumes the START latency of an earlier job,
and it checks the five-edge lag bound with PROGRESS reads at every hclk
edge around it. The pass count preset of test=reset_fabric is no longer
made at a release whose first access is START, since no pass can be
written between a fabric reset and that START.

2 Runs
------

Run metal_bench was four commands. Sign-off's function checks ran as
``signoff run signoff/gemm_core_1200_metal.toml --only
lock,design,bench,coverage,mutants -j 4`` into
``build/signoff/h_metal_bench2``, and with ``--only mutants --seed 2``
into two more folders. The own runs were ``make -k metal-bench-sim
metal-random-start metal-four-state metal-four-state-x metal-late-sync
metal-wrap``. The results are listed in the following table.

=========================  ==============================================  ==========
Run                        Result                                          Time
=========================  ==============================================  ==========
function checks, seed 1    SIGNOFF PARTIAL, 5 of 5 passed: lines and       6 min 53 s
                           branches 100%, mutants 27 of 30 (90%), control
                           20 of 20
own runs                   all pass: bench 13 of 13 (full_count            6 min 41 s
                           included, accepted 96.2%), random start 18 of
                           18, four-state, four-state-x failing as it
                           must, late synchronizers 24 of 24 with none
                           kept on time (test=progress 326 and 367 late
                           resolutions), wrap 24 of 24
mutants, seed 2, first     no verdict line, no report.json and no          4 min 10 s
                           mutants.csv after 30 mutant runs; cause not
                           found
mutants, seed 2, again     mutants 29 of 30 (96.7%), control 18 of 20      6 min 20 s
=========================  ==============================================  ==========

The survivors of the draw at seed 1 are the three of releases 1.1 to 1.3
(``u_feeder.flight`` bit 3, the swap gate clock of ``u_tile7``,
``u_acc_b1.chip_enable`` stuck at 1), and those at seed 2 are three
mutants of the skew feeder's flight count, as in release 1.1's second
draw. Neither draw put a mutant into the ERROR logic. The copies of
section 3 stand in for that.

3 Bad inputs
------------

Each copy below was made in a scratch folder and run by hand with the
targets of ``tools/metal.mk`` on it (``METAL_SRC`` and ``METAL_SIM_DIR``
pointing at the copy). Every one failed where it must, but ``clear_wins``.

==============  ==================================================  ==============================================================
Copy            Change                                              First failure
==============  ==================================================  ==============================================================
bus_early       the bench's bus ends a data phase on ``hreadyout``  W5 assertion: "a STATUS write of 1 to ERROR ended at the edge
                or ``hresp``, against AHB-Lite                      that ends the first ERROR cycle" (error_kinds)
error_sync      ERROR cleared by the synchronized fabric reset      error_reset: STATUS expected 00000008, seen 00000000
no_clear        a write of 1 does not clear ERROR                   error_clear: "shows ERROR 1, the ports give 0"
read_q          STATUS reads the flop, not its next state           error_clear, at the read directly behind the clear
compute_clears  rst_n clears ERROR                                  unit check, at the rst_n pulse of error_clear
done_clears     a write of 1 to DONE also clears ERROR              error_clear: "shows ERROR 0, the ports give 1"
version2        VERSION 0x02                                        test=regs and four-state: ID 0000020c, 0000030c expected
lag_one         one more stage behind the pass crossing             test=progress with late synchronizers, seeds 1 and 2, with and
                                                                    without the unit checks: "PASSES 0 where 1 passes were written
                                                                    5 hclk edges before"
no_skip         the preset made at every release, as before         test=reset_fabric at 833 ps, with the errors of run grade_sim
clear_wins      the clear beats the set                             none: equivalent, since the set needs ``hreadyout`` low and the
                                                                    clear an OKAY data phase, so the two never meet (W5)
==============  ==================================================  ==============================================================

In the bench ``hready`` equals ``hreadyout`` during the core's own data
phases, so no RTL change can make the port-level W5 assertion fire, and its
bad input is a broken bus in a bench copy. The unit check carries the same
rule on the RTL side.

Not run: sign-off's gate-level simulation of the bench was left to the
whole run (run metal_signoff, gatesim 24 of 24 passed).
