Release 1.5 bench checks
========================

The power-recovery build gates the clocks of the SRAM macros, of the tile's
product registers and of the core's result and weight registers, and holds
the pair decoders' element registers on a zero element. A gate that opens too
often seldom changes a port, and one that misses a load shows at the ports
only some cycles later, so each measure also has a check bound inside the
design, in ``tb/low_power_checks.sv``. The checks run in the simulator targets of
``tools/low_power.mk`` on the patched copy that ``make low-power-sources``
writes, together with the locked bench and ``tb/gemm_core_checks.sv``. All
runs below were made on the RTL patch of commit 4b1f31a, unchanged since, at
a clk period of 0.833 ns (run low_power_bench).

1 Checks
--------

Each check reports through the bench's error count, so a failing run ends in
BENCH FAIL. Gated clocks and registers are read 0.1 ns after the clock edge
that they follow, and checks of gates are held off while the gate's test
enable is high. The checks are listed in the following table.

======================  ==================  ====================================================
Check                   Bound to            Fails when
======================  ==================  ====================================================
``macro_clock_check``   sram_256x128,       ``macro_clk`` rises in a cycle whose clk edge found
                        sram_256x64         ``chip_enable`` low, or an access cycle gives other
                                            than one macro clock edge
``pair_zero_check``     pair_decoder        ``even_zero``, ``odd_zero_early`` or ``odd_zero``
                                            differs from the zero test of the element that its
                                            registers load, decoded from the code port by the
                                            reference model; or an element register changes
                                            with its flag set, or holds another element with
                                            the flag clear
``product_gate_check``  gemm_tile           ``product_zero`` is not ``row_zero`` of the edge
                                            before; a row's product clock rises for a zero
                                            element, or not exactly once for a nonzero one;
                                            ``north_sum`` did not take ``psum_in``
``pe_zero_check``       pe                  ``product`` changes after a zero flag, or with the
                                            flag clear holds another value than the reference
                                            model's product of the operands; ``sum`` is not
                                            ``sum_in`` plus the product masked by the flag
``load_enable_check``   result_read_path,   a register changes with its load enable low, or
                        weight_loader       does not take its load value with the enable set
======================  ==================  ====================================================

The registers that ``load_enable_check`` watches are given in the following
table.

==========================  =========================  ==============================================
Register                    Load enable                Load value
==========================  =========================  ==============================================
``skid_data0, skid_last0``  ``fetch_valid & ~slot``    ``landing``, ``fetch_last``
``skid_data1, skid_last1``  ``fetch_valid & slot``     ``landing``, ``fetch_last``
``res_data, res_last``      ``load``                   the landing beat when the skid is empty, else
                                                       the entry at ``read_slot``
``word_q``                  ``fetch_valid``            the word of buffer ``fetch_buffer``
``held``                    ``word_valid``             the upper or lower part of ``joined``
``shift_data``              ``word_valid & emit``      ``joined[SHIFT_WIDTH-1:0]``
==========================  =========================  ==============================================

Here ``slot`` is ``write_slot``. The tile's timing follows from the checks
taken together. An even element is loaded at the second pipeline edge after
its code is at the decoder's port and an odd element at the third, a product
is loaded at the next edge, and the sum adds it at the edge after that, so the
first product of a code reaches the sum at the fourth edge. ``north_sum``
takes ``psum_in`` at the first edge and each of the four rows adds one more,
so a partial sum takes five edges from north to south.

2 Runs
------

The own runs were one call of ``make -k low-power-bench-sim
low-power-random-start low-power-four-state low-power-four-state-x
low-power-late-sync low-power-wrap`` and one of ``make
low-power-checks-bad``, at two simulator threads. Sign-off's function checks
ran as ``signoff run signoff/gemm_core_1200_low_power.toml --only
lock,design,bench,coverage,mutants -j 4`` into ``build/signoff/lp_core_mutants``
and the same for the tile into ``build/signoff/lp_tile_mutants``, one after
the other, then with ``--only mutants --seed 2`` into folders ending in
``_seed2``. The results are listed in the following table.

======================  ================================================  ==========
Run                     Result                                            Time
======================  ================================================  ==========
own runs                all 81 pass: bench 13 of 13 (full_count           11 min 10 s
                        included), random start 18 of 18, four-state,
                        four-state-x failing as it must, late
                        synchronizers 24 of 24 (test=progress 326 and
                        367 late resolutions), wrap 24 of 24
broken copies           20 of 20 entries report their check (section 3)   6 s
core, seed 1            SIGNOFF PARTIAL, 5 of 5 passed                    7 min 56 s
tile, seed 1            SIGNOFF PARTIAL, 5 of 5 passed                    1 min 45 s
core mutants, seed 2    SIGNOFF PARTIAL, 1 of 1 passed                    6 min 22 s
tile mutants, seed 2    SIGNOFF PARTIAL, 1 of 1 passed                    1 min 7 s
======================  ================================================  ==========

The verdict lines of the two runs at seed 1 were as follows, with the lists
of checks not run cut short.

::

  SIGNOFF PARTIAL gemm_core_1200_low_power (not signed off): 5 passed; not run: gatesim, size, equiv, ...
  SIGNOFF PARTIAL gemm_tile_1200_low_power (not signed off): 5 passed; not run: gatesim, size, equiv, ...

The four-state bench has no error count for the bound checks, so
``low-power-four-state`` runs without them.

3 Broken copies
---------------

``make low-power-checks-bad`` copies the patched RTL and bench to
``build/sim-low-power/bad/NAME``, breaks one file with a sed edit, and runs
test=workload with all checks, or test=random with seed 1 where the result
port must stall. An entry passes only when its log holds the report of the
check that it names, and an edit that changes nothing fails it. Logs are
``build/sim-low-power/bad-NAME.log``. The entries and the first report of
each are listed in the following table.

==============  =====================================================  ====================================================
Entry           Change                                                 First report
==============  =====================================================  ====================================================
macro_idle      128-bit SRAM gate enabled by ``reset_n``               u_act_buf0: macro clock rose in a cycle with
                                                                       chip_enable low (45.582 ns)
macro_access    64-bit SRAM gate enabled by ``write_en``               u_wgt_buf0: access cycle gave 0 macro clock
                                                                       edges (104.725 ns)
even_flag       ``even_zero`` takes the odd element's test             even zero flag 1 for element -2<<0 (144.709 ns)
odd_flag        ``odd_zero`` one stage early                           odd zero flag 1 for element 1<<0 (144.709 ns)
even_hold       even element loaded on a zero element                  even register changed while its zero flag was set
odd_early_hold  odd early stage loaded on a zero element               odd early register changed while its zero flag
                                                                       was set
odd_hold        both odd stages loaded on a zero element               odd register changed while its zero flag was set
product_flag    ``product_zero`` never clears                          product_zero x, row_zero before the edge 0
product_idle    product gates enabled by ``array_en``                  product clock rose for a zero element
product_missed  product gates closed in swap cycles                    nonzero element gave 0 product clock edges
pe_hold         product register on ``pipe_clk``                       product register changed after a zero flag
pe_load         product shifted by ``act_shift`` alone                 product 7feb, 7d60 expected with no zero flag
pe_sum          product not masked                                     sum xxxxxx, sum_in plus the masked product gives
                                                                       000000
north           ``north_sum`` on row 0's product clock                 north_sum did not take psum_in at a pipeline edge
skid0           skid entry 0 loaded at every landing beat              u_skid_data0_check: register changed with its
                                                                       load enable low (test=random)
skid1           skid entry 1 loaded at every landing beat              u_skid_data1_check: register changed with its
                                                                       load enable low
output          output register enabled by ``res_ready``               u_res_data_check: register did not load with its
                                                                       load enable set (test=random)
word            read register also loaded while ``word_valid``         u_word_check: register changed with its load
                                                                       enable low
held            ``held`` loaded only on ``emit``                       u_held_check: register did not load with its
                                                                       load enable set
shift           ``shift_data`` loaded at every word                    u_shift_check: register changed with its load
                                                                       enable low
==============  =====================================================  ====================================================

Three first reports rest on the unknown start state. The flag of
product_flag keeps its unknown start value, and the unmasked product
register of pe_sum is unknown until its row's first nonzero element. The
first report of shift, at 0.600 ns, comes from a gate clock made unknown by
``word_valid`` before reset, and the same check fails on known values from
106.391 ns on. The odd output register's hold changes nothing while the early
stage holds, so odd_hold breaks both holds. Each broken copy was also run by
hand through the same test with the locked bench alone (logs
``build/sim-low-power/bench-only-NAME.log``). Ten of them passed there:
macro_idle, even_hold, odd_early_hold, odd_hold, product_idle,
product_missed, pe_hold, skid1, word and shift.

4 Coverage and mutants
----------------------

Sign-off draws its mutants over all modules from the text of each
expression, and the configuration cannot point the draw at changed files
(``[[mutants.keep]]`` only takes modules out), so a second seed was drawn at
both levels. A mutant is counted as in the changed logic when it lies on a
line that the RTL patch adds or on a signal or gate that it adds. The
figures are given in the following table.

=========  ====  ==============  ==============  ================  ================  ========================
Level      Seed  Lines           Branches        Mutants           Control mutants   Changed logic
=========  ====  ==============  ==============  ================  ================  ========================
gemm_core  1     100% (578/578)  100% (226/226)  90.0% (27/30)     100% (20/20)      9 drawn, 9 caught
gemm_core  2     not run         not run         96.7% (29/30)     95% (19/20)       6 drawn, 6 caught
gemm_tile  1     100% (42/42)    100% (11/11)    96.7% (29/30)     100% (20/20)      25 drawn, 23 caught,
                                                                                     2 proved equivalent
gemm_tile  2     not run         not run         100% (30/30)      100% (20/20)      25 drawn, 21 caught,
                                                                                     4 proved equivalent
=========  ====  ==============  ==============  ================  ================  ========================

The bars are 90% for lines and branches, 85% for mutants and 70% for control
mutants. At the core, mutants 17 and 101 of seed 1 were set aside by
sign-off's rule for a RAM's idle pins and unused reads, and redrawn. No
mutant of either draw landed in the clock gates of the SRAMs, the result
path or the weight loader, whose checks thus rest on section 3 alone.

The six mutants proved equivalent are the product gate enable of rows 0 and
1 stuck at 1 (tile, seed 2), the odd early stage's hold condition stuck at 0
(tile, seed 1, both pairs) and the odd output register's hold condition stuck
at 0 (tile, seed 2, both pairs). None changes a port, and entries
product_idle, odd_early_hold and odd_hold of section 3 show the bound checks
failing on the same changes.

No survivor lies in the changed logic. All lie in the skew feeder's flight
count, a swap gate's clock, an accumulator SRAM's enable and the tile's
pipeline gate, where releases 1.1 to 1.4 left survivors too (runs mutants
and metal_bench). None changes a port of its level, so no bench that reads
only the ports can catch them. Each was made again by hand in a scratch copy
under ``build/sim-low-power/survivors``, as the notes in the table say, and
run through test=workload with all checks. The results are listed in the
following table.

=====  ====  ======  ==========================================  ==============================================
Level  Seed  Number  Change                                      Own check in the hand-made copy
=====  ====  ======  ==========================================  ==============================================
core   1     8       bit 3 of the decrement of                   ``feeder_gate_check``, at 76.403 ns
                     ``u_feeder.flight`` inverted
core   1     13      CLK of ``u_tile7.g_swap[0].u_swap_gate``    ``weight_edge_check``, at 140.127 ns (copy
                     on the inverted pipeline clock              inverts every swap gate's clock)
core   1     18      ``u_acc_b1.chip_enable`` stuck at 1         ``sram_enable_check``, at 0.500 ns (forced)
core   2     15      reset condition of ``flight <= FLUSH``      ``feeder_gate_check``, at 76.403 ns
                     inverted
core   2     90      ``u_feeder.flight[4]`` stuck at 1           ``feeder_gate_check``, at 76.403 ns (copy
                                                                 forces the bit in the gate enable only)
tile   1     3       ``u_pipe_gate.enable`` stuck at 1           ``pipe_gate_check``, at 1.433 ns (every tile)
=====  ====  ======  ==========================================  ==============================================

Note that ``macro_clock_check`` does not fail mutant 18, since it judges the
macro clock against ``chip_enable`` itself. The enable's own check covers it.

5 Sign-off bench
----------------

The checks were first added to the bench files of both designs, so that
sign-off's bench, coverage and mutants would run them. Sign-off's design
check then failed on the core (``build/signoff/lp_core_mutants_bind``), as
the bind trial of run mutants had.

::

  FAIL  design       13 of 14 items passed, 44 s
          fail bench/inside: 14 places where the bench reaches inside the design: .../low_power_checks.sv:247 bind sram_256x128, ...

In the same run the bench passed 16 of 16 items with the checks bound, so
they build and pass in Verilator too. The mutant draw simulates a flattened
copy of the core, in which no bound module is left, and its 52 mutants and
their verdicts were those of run lp_core_mutants without the checks. The
design files were therefore left as they were, and the checks run in the
simulator targets only. The tile was not tried with the checks in its
bench.

Not run: sign-off's gate-level simulation and the other layout checks, the
bound checks on the netlists, the four-state bench with the checks, and
coverage at seed 2, which does not depend on the seed.
