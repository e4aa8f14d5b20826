Mutants and coverage of the first passing bench
===============================================

Both levels were run with ``signoff run --only mutants,coverage`` on the RTL
of commit b7b308d and the bench's eleven runs (folders
``build/signoff/tile_mut`` and ``build/signoff/core_mut``). The tile is
tested where it stands, through the top's bench.

The results are given in the following table.

=========  =====  ========  =======  ===============  ======
Level      Lines  Branches  Mutants  Control mutants  Time
=========  =====  ========  =======  ===============  ======
gemm_tile  100%   100%      96.7%    100%             23 s
gemm_core  100%   100%      90.0%    100%             238 s
=========  =====  ========  =======  ===============  ======

The bars are 90% for lines and branches, 85% for mutants and 70% for control
mutants, so both levels pass. The draw left four survivors, each of which
changes only when a clock runs and not what reaches an output of the core.

- ``u_pipe_gate.enable`` of the tile stuck at 1. The top holds ``array_en``
  high for a whole job, so the PE pipeline then also runs while idle. Only
  power shows it.
- ``u_feeder.flight`` with bit 3 of its decrement inverted. From its load
  value of 37 the count then cycles without reaching zero, so the feeder's
  clock gate stays open while idle. Only power shows it.
- ``u_acc_b1.chip_enable`` stuck at 1. The macro then reads its addressed
  word in idle cycles, and nothing takes that data. In four-state simulation
  it would also corrupt the array during reset, which the two-state simulator
  of the sign-off bench cannot show.
- The clock of one row's swap gate in ``u_tile7`` inverted. The active
  weights of that row are then loaded half a cycle later, which a simulation
  without delays cannot tell from the right edge. Timing analysis of the
  layout covers that gate's clock.

No bench can see the first three through the core's ports, and the fourth
needs delays. They stay listed here as known weaknesses of the bench and
were not answered with a new test.
