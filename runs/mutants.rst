Mutants of the bench and the internal checks
============================================

The sign-off mutant draw left four survivors on the first passing bench, all
in clock gates, a clock pin and an SRAM enable. Each breaks a requirement that
the Garret-GEMM core specification now states (sections 4, 5 and 6), and each
is now caught by a check bound inside the design. The sign-off bench itself
may not reach inside the design, so these checks run in the simulator
targets and the sign-off draw still counts the four as survivors.

1 Sign-off runs
---------------

Both levels were run with ``signoff run --only mutants,coverage -j 4`` on the
RTL of commit 0b4451a, unchanged since, and the bench's eleven runs, with the
checkout at commit 0da110e (runs tile_mutants and core_mutants, folders
/var/cache/garret-gemm/mutants/tile and /var/cache/garret-gemm/mutants/core).
The tile is tested where it stands, through the top's bench. Runs tile_bench
and core_bench (``--only bench``) passed all eleven runs at both levels, with
accept_pct 96.2% and 1,376 cycles.

The results are given in the following table, against those of the first
passing bench (RTL of commit b7b308d, runs tile_mut and core_mut).

=========  ============  =====  ========  ===============  ===============  ======
Level      Run           Lines  Branches  Mutants          Control mutants  Time
=========  ============  =====  ========  ===============  ===============  ======
gemm_tile  tile_mut      100%   100%      96.7%            100%             23 s
gemm_tile  tile_mutants  100%   100%      96.7% (29 / 30)  100% (11 / 11)   32 s
gemm_core  core_mut      100%   100%      90.0%            100%             238 s
gemm_core  core_mutants  100%   100%      90.0% (27 / 30)  100% (20 / 20)   305 s
=========  ============  =====  ========  ===============  ===============  ======

The bars are 90% for lines and branches, 85% for mutants and 70% for control
mutants, so both levels pass. The draw is the same as before. At the core,
mutants 16 and 97 were set aside by the sign-off rule for a RAM's idle pins
and unused reads, and redrawn. The tile's draw held only 11 control mutants
that are not equivalent.

2 Survivors
-----------

The draw leaves the survivors in the following table. None changes a port
of the core, so no bench that reads only the ports can catch them.

=====  ======  ===============================================  ======================
Level  Number  Change                                           Own check
=====  ======  ===============================================  ======================
tile   3       ``u_pipe_gate.enable`` stuck at 1                ``pipe_gate_check``
core   6       bit 3 of the decrement of ``u_feeder.flight``    ``feeder_gate_check``
               inverted
core   12      CLK of ``u_tile7.g_swap[0].u_swap_gate`` on the  ``weight_edge_check``
               inverted pipeline clock
core   17      ``u_acc_b1.chip_enable`` stuck at 1              ``sram_enable_check``
=====  ======  ===============================================  ======================

Mutant 3 clocks the tile's pipeline while ``array_en`` is low. The tile's
``psum_out`` then changes between jobs, but the drain takes column sums only
in a pass's drain window, and every sum it takes is built from that pass's
own codes and the weights that its first vector swaps in.

Mutant 6 does not count forever, as the record of the first draw said. From
its load value of 37 the count goes 44, 35, 42 and so on, and reaches zero
after 45 steps instead of 37, so the feeder's gate stays open 8 cycles too
long. It is
equivalent at the outputs. After 37 edges every stage of every line holds the
last code with a cleared first flag, and the read register holds that code
until the next read, which opens the gate in both designs in the same cycle.
The extra edges thus shift equal values, and from a start of zeros the count
stays at zero in both.

Mutant 12 loads row 0's active weights of ``u_tile7`` at the falling edge
half a cycle before the right rising edge, not after it. A monitor added for
the purpose saw the first swap of test=workload at 180.701 ns on the copy of
section 4 and at 181.172 ns on the RTL. The product at that rising edge then
multiplies the slot ahead of the pass's first vector by the new weights.
Passes start at least M + 3 cycles apart, so that slot is always empty and
the drain never takes it.

Mutant 17 makes ``u_acc_b1`` read its addressed word in every idle cycle and
during reset. The drain uses read data only in the cycle after its own read,
so nothing takes those words. This is the case that the sign-off rule for a
RAM's idle pins sets aside, but its analysis did not finish on the core.

3 Internal checks
-----------------

The checks stand in tb/gemm_core_checks.sv. Each is bound to every instance
of a unit's module and reports through the bench's own error count, so a
failing run ends in BENCH FAIL. They are listed in the following table.

======================  ============  ==============================================
Check                   Bound to      Fails when
======================  ============  ==============================================
``pipe_gate_check``     gemm_tile     the pipeline clock pulses at an edge that ends
                                      a cycle with ``array_en`` low
``feeder_gate_check``   skew_feeder   the delay lines are clocked 37 cycles or more
                                      after both the last code in the read register
                                      and the last cycle of reset
``sram_enable_check``   sram_256x128  ce_in is high in a cycle with no read or write,
                        sram_256x64   or in reset
``weight_edge_check``   pe            an active weight differs between the high
                                      phase and the low phase after it
======================  ============  ==============================================

Gated clocks and weights are sampled 0.1 ns after the clk edge, inside the
phase, so that no check races the edge it judges. A trial with one
hierarchical reference in the bench failed the sign-off design check
(``bench/inside: 1 places where the bench reaches inside the design``), and
a bind statement failed it the same way. The mutant draw also simulates a
flattened copy of the core, where no such path exists. The checks are
therefore added only to the simulator targets ``make bench-sim`` and ``make
random-start``. They also built and passed test=passes in Verilator when
added by hand.

4 Checks on bad inputs
----------------------

Each survivor was made by hand in a copy of the RTL outside the project and
run through all eleven runs with the checks (run bench_checks_bad). The
copies and their logs are in /var/cache/garret-gemm/mutants/checks. The
results are given in the following table.

=====================================================  ====  ===========  ==========================
Copy                                                   Runs  First (ns)   First failing instance
=====================================================  ====  ===========  ==========================
``u_pipe_gate`` enable tied to 1 in gemm_tile          11    1.541        ``u_tile0``
bit 3 of the feeder's decrement inverted               11    80.585       ``u_feeder``
chip_enable tied to 1 in sram_256x128 (all six)        11    0.500        ``u_act_buf0``
row 0's swap gate on the inverted pipeline clock,      11    180.801      ``u_tile7`` row 0, col 0
``u_tile7`` only
=====================================================  ====  ===========  ==========================

Every run ended in BENCH FAIL after eight errors, such as the following from
test=workload.

::

  ERROR 80.585 ns [workload] gemm_core_tb.dut.u_feeder.u_feeder_gate_check: delay lines clocked with no code in flight
  ERROR 180.801 ns [workload] gemm_core_tb.dut.u_tile7.g_row[0].g_col[0].u_pe.u_weight_edge_check: active weight changed at a falling edge

The times are those of test=workload. Without the checks, each copy passed
all eleven runs in the same four-state simulation, as the drawn mutants had
passed the sign-off bench. The swap gate copy was also made in row 0 of
every tile, and failed all eleven runs from ``u_tile0``.

On the unmutated RTL, ``make bench-sim`` passed all eleven runs with the
checks (run bench_checks), ``make random-start`` passed its fifteen, and
``make four-state`` and ``make four-state-x`` gave their usual results.

5 Open
------

The sign-off figures do not move, because the sign-off draw cannot see the
internal checks. Mutants 6 and 17 are equivalent at the outputs by the
arguments of section 2. Mutants 3 and 12 are not equivalent in general, and
the core's ports do not show them only because of how the top drives the
tiles, as argued there. All four are caught only by the simulator targets,
and CI runs ``make random-start`` with the checks, not ``make bench-sim``.

6 Release 1.4
-------------

Sign-off's draw on release 1.4's patched copy (run metal_bench) caught 27
of 30 mutants, with the three survivors of releases 1.1 to 1.3, and put
none into the new ERROR logic. A second draw at seed 2 caught 29 of 30.
Hand-made copies of the ERROR logic were run instead, and each failed the
bench but one (runs/metal_bench.rst, section 3). That one, the clear of
ERROR winning over its set, is equivalent: the set needs ``hreadyout``
low at the edge and the clear the end of an OKAY data phase, which needs
``hreadyout`` high, so the two never meet (design review, row W5).
