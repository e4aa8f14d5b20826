Release 1.1's bench at the grade's period
=========================================

The grade's RTL is release 1.1's, so its own simulator runs are release
1.1's bench runs with the checks inside the units, at the grade's clock.
``make gemm_core_1200-sim`` runs ``progress-bench-sim``,
``progress-random-start``, ``progress-late-sync`` and ``progress-wrap`` with
``+period_ns=0.833`` into ``build/sim-1.2``. Run grade_sim was that command
on commit 1682573 with the target added, at two simulator threads, and
took 6 minutes 20 s. The bench and its patches are the locked ones and
were not changed.

1 Results
---------

The results are listed in the following table.

=========================  ======  ======  ===========================================
Target                     Runs    Passed  Runs
=========================  ======  ======  ===========================================
progress-bench-sim         13      13      the eleven sign-off runs, test=progress,
                                           test=full_count
progress-random-start      18      18      six reset runs from three random states
progress-late-sync         24      24      every run with late synchronizers
progress-wrap              24      22      twelve runs at each of two presets
=========================  ======  ======  ===========================================

The two failures are test=reset_fabric with the pass count preset to
131,064 and to 131,071. Both ended with these lines.

::

  ERROR 4599.000 ns [reset_fabric] PROGRESS read at 4597.000 ns: PASSES 0 from the DONE edge at 4517.000 ns on, P 1 expected
  ERROR 4599.000 ns [reset_fabric] gemm_core_tb.dut.u_pass_progress_check: PASSES 0, 1 passes written 5 hclk edges before the read

  ERROR 4599.000 ns [reset_fabric] PROGRESS read at 4597.000 ns: PASSES 131065 with at most 1 passes written

At 941 ps the same 24 runs passed (run pass_wrap).

2 Cause
-------

``make progress-wrap`` presets the pass count at the first falling clk edge
after each release of the count's reset, as if that many passes had been
written just then. A scratch probe, bound into the bench for one run of
test=reset_fabric at the preset 131,071 and not kept, printed the total
register, the base and the START acceptance at each hclk edge. Around the
failing job it gave the following.

::

  pass count preset to 131071 at 4385.284 ns
  probe 4391.000 total=0 base=0 valid=0 start=1 gray=10000
  first access after hresetn: write CTRL (0x04, hsize 2, htrans 2) of 00000001, 2 wait states
  probe 4393.000 total=131071 base=0 valid=1 start=0 gray=10000
  probe 4507.000 total=0 base=0 valid=1 start=0 gray=00000

The first START after the fabric reset was accepted at the hclk edge of
4391 ns and took the total of 0 as its base. The preset's Gray word reached
the total register at the next edge, so PASSES counted the preset as
passes of the job, and the job's one pass then read 0 (131,071 + 1 wraps to
0) or 131,065. The preset thus stands for 131,071 passes written inside the
lag window just ahead of a START, which the design excludes: after a
fabric reset the count is cleared and the compute side is idle until the
START is accepted, so no pass can be written then (specification,
section 7). Section 3 traces why the same runs passed at 941 ps.

3 Trace at 941 ps
-----------------

3.1 Runs
~~~~~~~~

Run grade_sim_trace repeated the failing runs at both periods and traced
the first START after each fabric reset with a scratch probe. It was made
on commit c0bde96 at two simulator threads with the following commands, in
which P stands for 833 or 941.

::

  make progress-wrap BENCH_RUNS=test=reset_fabric \
      PROGRESS_SIM_DIR=build/sim-trace-P CLK_PERIOD_ARG=+period_ns=0.P
  make -o progress-sources progress-wrap BENCH_RUNS=test=reset_fabric \
      PROGRESS_SRC=build/sim-trace-probe/src PROGRESS_SIM_DIR=build/sim-trace-probe/P \
      CLK_PERIOD_ARG=+period_ns=0.P
  make -o progress-sources progress-bench-sim PROGRESS_BENCH_RUNS=test=reset_fabric \
      PROGRESS_SRC=build/sim-trace-probe/src PROGRESS_SIM_DIR=build/sim-trace-probe/P-nopreset \
      CLK_PERIOD_ARG=+period_ns=0.P

The first command is the progress-wrap run of section 1 cut down to
test=reset_fabric and test=progress at both presets, in a folder of its
own. The other two run a copy of the patched sources outside the
repository, with the probe appended to the copy's unit checks. The bench,
its patches and the RTL were not changed, and the probe is not committed.
The results are given in the following table.

==================================  ======  ======  ==========================================
Command                             Period  Time    Result
==================================  ======  ======  ==========================================
progress-wrap                       833 ps  8.5 s   2 of 4 runs pass, test=reset_fabric fails
                                                    at both presets with the errors of
                                                    section 1
progress-wrap                       941 ps  7.9 s   4 of 4 runs pass
progress-wrap with the probe        833 ps  6.8 s   as without the probe
progress-wrap with the probe        941 ps  6.3 s   as without the probe
progress-bench-sim with the probe   833 ps  1.3 s   test=reset_fabric without a preset passes
progress-bench-sim with the probe   941 ps  1.2 s   test=reset_fabric without a preset passes
==================================  ======  ======  ==========================================

The probe prints the values ahead of each hclk edge for six edges after
every release of hresetn and at the first START accepted after it, so a
line with start=1 shows the total that the edge takes as the base. It
prints the fabric reset (fab), the count's reset (cnt), the total register,
the base and its valid flag, START acceptance, the clk side's Gray word and
both synchronizer stages in hexadecimal, and the times at which hresetn and
the count's reset rise. The preset module prints the time of each preset.

3.2 Edge timing
~~~~~~~~~~~~~~~

The edge of the first START is set by hclk alone. hresetn rises 0.25 ns
after an hclk edge, called E0 here, and E1 to E4 are the edges after it.
The fabric reset's synchronizer releases at E2. The design samples the
address phase of the CTRL write that the bench queues for the release at E1
and gives it two wait states, so START is accepted at E4 at both periods,
and the base is the total register ahead of E4.

The preset is set by clk. The count's reset synchronizer releases at the
second rising clk edge after hresetn rises, and the preset follows at the
next falling clk edge. The Gray word then passes the two synchronizer flops
and the total register, all on hclk, so the total holds the preset from the
third hclk edge after it. The base includes the preset only where the total
takes it at E3, which needs the preset before E1. With t the delay from the
rise of hresetn to the next rising clk edge, the preset comes t + period +
clk high time after hresetn. The following table gives the resulting bound
on t.

=========================================  ========  ========
Quantity                                   833 ps    941 ps
=========================================  ========  ========
clk high time                              0.416 ns  0.470 ns
preset after E0 with t = 0                 1.499 ns  1.661 ns
largest t for a preset before E1           0.501 ns  0.339 ns
share of clk phases with the preset        60%       36%
in the base
=========================================  ========  ========

The longer period narrows this window, so 941 ps gives no margin here. The
failing release was that of iteration 6 of the resets in mid-traffic. The
following table compares it at both periods.

=================================  ======================  ======================
Event                              833 ps                  941 ps
=================================  ======================  ======================
hresetn rises (E0 + 0.25 ns)       4383.250 ns             4785.250 ns
next rising clk edge, t            0.785 ns                0.173 ns
count's reset released             4384.868 ns             4786.364 ns
preset                             4385.284 ns, 0.284 ns   4786.834 ns, 0.166 ns
                                   after E1                before E1
Gray word into the first stage     E2 (4387 ns)            E1 (4787 ns)
preset into the total register     E4 (4391 ns)            E3 (4791 ns)
fabric reset released              E2 (4387 ns)            E2 (4789 ns)
START accepted, base taken         E4 (4391 ns)            E4 (4793 ns)
base                               0                       the preset
=================================  ======================  ======================

The probe gave these lines at 833 ps with the preset 131,071.

::

  probe hresetn released at 4383.250 ns
  probe count reset released at 4384.868 ns
  probe 4385.000 fab=0 cnt=1 total=0 base=0 valid=0 start=0 gray=00000 sync1=00000 sync2=00000
  pass count preset to 131071 at 4385.284 ns
  probe 4387.000 fab=0 cnt=1 total=0 base=0 valid=0 start=0 gray=10000 sync1=00000 sync2=00000
  probe 4389.000 fab=1 cnt=1 total=0 base=0 valid=0 start=0 gray=10000 sync1=10000 sync2=00000
  probe 4391.000 fab=1 cnt=1 total=0 base=0 valid=0 start=1 gray=10000 sync1=10000 sync2=10000
  probe 4393.000 fab=1 cnt=1 total=131071 base=0 valid=1 start=0 gray=10000 sync1=10000 sync2=10000

At 941 ps the same release gave these.

::

  probe hresetn released at 4785.250 ns
  probe count reset released at 4786.364 ns
  pass count preset to 131071 at 4786.834 ns
  probe 4787.000 fab=0 cnt=1 total=0 base=0 valid=0 start=0 gray=10000 sync1=00000 sync2=00000
  probe 4789.000 fab=0 cnt=1 total=0 base=0 valid=0 start=0 gray=10000 sync1=10000 sync2=00000
  probe 4791.000 fab=1 cnt=1 total=0 base=0 valid=0 start=0 gray=10000 sync1=10000 sync2=10000
  probe 4793.000 fab=1 cnt=1 total=131071 base=0 valid=0 start=1 gray=10000 sync1=10000 sync2=10000
  probe 4795.000 fab=1 cnt=1 total=131071 base=131071 valid=1 start=0 gray=10000 sync1=10000 sync2=10000

Four of the 16 releases of test=reset_fabric have a START as their first
access (after the third idle reset and at iterations 2, 6 and 10). The
other three had t of 0.024 to 0.113 ns at 833 ps and passed. At 941 ps all
four had t of 0.041 to 0.227 ns, so each preset came 0.112 to 0.298 ns
before E1. At every other release the first START came 50 or more hclk
edges later in test=reset_fabric, and 18 or more in test=progress, well
after the total had settled. The phase of clk against hclk at a release
follows from the clk alignment that opens each iteration in mid-traffic, or
from the start of the run, and from the clk cycles of traffic and jobs
since, which change with the period. The runs at 941 ps therefore pass by
the clk phase at these four releases. A release at 941 ps with t above
0.339 ns and a START as its first access would fail as at 833 ps. That case
was not run, since it needs a change to the locked bench. The bound is
derived from the RTL and the bench's clocks, and it gives the result of all
eight releases traced.

3.3 Passes before the first START
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The probe also counted every rising clk edge with pass_written high and the
count out of reset between each release of hresetn and the first START
after it, and printed the clk side's count at that START. In the design the
count changes only on pass_written or its reset. In the ten probe runs,
with 108 releases among them, no pass was written in that window, and at
every first START the count held the preset, or 0 in the runs without one.
Without the preset, every first START of test=reset_fabric took a base of 0
from a total of 0, and the run passed at both periods with
u_pass_progress_check bound and the crossing's assertion on the Gray word
in place. Note that the unit check and the bench's range model count passes
from an accepted START on, so they do not cover this window by themselves.
The probe's count does, and the preset is the only source of the base
mismatch.

4 Status
--------

The failure is the preset's, not the design's, but the bench is locked, so
``make gemm_core_1200-sim`` fails and is kept as it is, a listed miss in the
README. It is not part of CI or ``make signoff``. The sign-off bench of
gemm_core_1200 passed every run at 833 ps (run grade_signoff), since it
does not preset the count. Not run: the four-state check at 833 ps, since
the locked four-state bench has a built-in 941 ps clock.

The trace of section 3 leaves this unchanged. While the preset is the
cause, the target stays a listed miss. The passes at 941 ps (run pass_wrap)
come from the clk phase at the releases traced, not from a margin, and no
assertion of the locked bench checks that a preset lies clear of a START.
