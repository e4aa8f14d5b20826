Spare and recovery checks on bad inputs
=======================================

The two checks that the tape-out build adds were each run once on a
spoiled copy of a real input, on the final tile of commit bacd7b8 (run
spare_checks_bad), to see them fail.

``make spare-check-spares-bad`` copies the routed tile's DEF with
``scripts/spoil_spares.py``, which moves the first spare NAND one site
east and takes the first spare inverter's input off its tie, and runs the
spare check on the copy. It failed, as it must, on both spoils.

::

  spoil_spares: spare_0_nand2x1_5 moved by one site, spare_0_invx2_2/A untied, in build/checks-1.3/bad/spares_tile.def
  FAIL spare_0_nand2x1_5 differs from its map: ... 7.020 7.560 R0 ... against ... 6.966 7.560 R0 ...
  FAIL spare_0_invx2_2/A is open
  the spare check failed the spoiled layout, as it must

``make spare-check-recovery-bad`` adds the start flop of the tile's worst
setup path at sign-off to a copy of the recovery stage's list of swapped
cells with ``scripts/spoil_swaps.py``, as if recovery had swapped it, and
runs the recovery check on that list. It failed, as it must.

::

  spoil_swaps: g_row\[1\].g_col\[6\].u_pe.sum\[1\]$_DFF_P_ (SDFHx1_ASAP7_75t_R, 36.7 ps at sign-off) added to build/checks-1.3/bad/recover.swaps
  recovery: 861 swapped cells, worst 36.7 ps at sign-off (...), reserve 76.0 ps, largest flow-to-sign-off gap 13.5 ps
  the recovery check failed the spoiled swap list, as it must

The same checks passed on the unspoiled tile and core (run spare_signoff).
Not tried: a spoiled core layout, and a spare flop moved off its chain.
