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
section 7). Why the same runs passed at 941 ps was not traced; the phase
of clk against hclk at each release changes with the period, and with it
the edge at which the preset reaches the total register.

3 Status
--------

The failure is the preset's, not the design's, but the bench is locked, so
``make gemm_core_1200-sim`` fails and is kept as it is, a listed miss in the
README. It is not part of CI or ``make signoff``. The sign-off bench of
gemm_core_1200 passed every run at 833 ps (run grade_signoff), since it
does not preset the count. Not run: the four-state check at 833 ps, since
the locked four-state bench has a built-in 941 ps clock.
