Release 1.1 bench with the pass count across the end of its range
=================================================================

The pass count of release 1.1 counts every pass written since the last
fabric reset, and PASSES is that total less the base taken at START,
modulo 2^17 (Garret-GEMM core specification, section 7). The total crosses
0 after 131,072 passes, which no bench run reaches, so the modulo was not
exercised (record "Release 1.1 bench of PROGRESS", section 4). This record
gives the runs that place the count close to the end of its range.

All runs were made on the patched copy of commit b38f957 in the simulator,
with the unit checks of ``tb/gemm_core_checks.sv`` bound, at the clk period
of 0.941 ns. No sign-off run was made, since the preset is not part of the
sign-off bench and no design file changed.

1 Preset
--------

The patch ``eco/progress/tb_wrap.patch`` adds
``tb/wrap/pass_count_preset.sv`` to the patched copy. With
``+pass_preset=N`` it sets the pass crossing's binary count and its Gray
word to N and its code at the first falling clk edge after each release of
the count's reset, as if N passes had been written since the fabric reset.
The Gray word's next value is then its present one, so the assertion on
the crossing word holds. The module counts every hclk edge at which the
registered total falls from above 2^17 - 1,024, and prints the presets and
that count at the end. It reaches inside the design, so it is bound only in
these simulator runs, as the unit checks are.

``make progress-wrap`` runs the eleven sign-off runs and test=progress with
the presets 131,064 (eight passes from the end) and 131,071 (one pass). A
run passes when the simulator exits 0, the bench's last line is BENCH
PASS, and the module reports at least one preset and one carry of the
total across 0. Every check of the bench and of the unit check
``pass_progress_check`` holds PASSES to the passes of the job alone, so
they hold with any preset.

2 Runs on the patched copy
--------------------------

Run pass_wrap was ``make progress-wrap``, which passed all 24 runs in 14 s
(logs ``build/sim-progress/wrap-*.log``). The runs with fabric resets made a
preset after each of them: test=reset_fabric 16, test=reset_both 14,
test=reset_start and test=reset_done 41 each, test=progress 3, the other
runs 1. The total crossed 0 after every preset at 131,071. At 131,064 it crossed
0 once fewer than the presets in test=reset_fabric (15 of 16),
test=reset_both (13 of 14), test=reset_start and test=reset_done (40 of 41)
and test=progress (2 of 3), where one preset was not followed by eight
passes before the next fabric reset or the end of the run.

The test command, ``bash .ci/run`` in a clean clone of commit 34e90bc
with an empty build folder and an empty HOME at 4 threads, ran the target
among its 27 steps, and all 27 passed in 1,074 s.

3 Bad inputs
------------

Run pass_wrap_bad ran ``make progress-wrap`` on copies outside the build
(folder /var/cache/garret-gemm/work/wrap/bad), with ``-o progress-sources``
and ``PROGRESS_SRC`` pointing at the copy, and once with the presets set to
0. The results are given in the following table.

=========================================  ============  =========================================================
Copy                                       Failed runs   First error or message
=========================================  ============  =========================================================
``no_modulo``: PASSES is the total less    12 of 24      ``PROGRESS read at 701.000 ns: PASSES fell from 7 to 0``
the base where the total is not below                    (test=workload at 131,064)
the base, and 0 where it is
patched copy without the preset            target stops  ``FAIL no pass count preset in the patched copy``
patched copy, ``WRAP_PRESETS=0``           24 of 24      ``FAIL workload-preset0 (..., presets 1, carries 0)``
=========================================  ============  =========================================================

The 12 failing runs of ``no_modulo`` failed first in the range model
("PASSES fell", "PASSES k from the DONE edge ... on, P p expected") or in
the unit check ("PASSES k, p passes written 5 hclk edges before the read").
Twelve runs passed on it, test=passes and test=reset_both and
test=reset_done at both presets among them; which PROGRESS reads their jobs
made after the carry was not traced. Without the preset,
``no_modulo`` passed test=workload, test=passes, test=regs and
test=progress.

4 Not run
---------

The count was not carried across 0 by written passes alone, which needs
131,072 passes without a fabric reset, about seven minutes of the
simulator, twice test=full_count's 216 s. The preset sets the clk side's
registers between two edges, and the synchronizers then see up to 17 bits
change at once, which a pass never makes. A START accepted within the four
hclk edges after a preset would take a base from before it and make
PASSES read far too high, which the range model fails; no run did so, but
no assertion checks that the preset lies clear of a START.
