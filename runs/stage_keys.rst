Stage keys by content
=====================

Every layout stage, and the synthesis of each level, runs again only when
its key changes. The key (``flow/common/stage_key.tcl``) is a hash of the
settings arrays that the stage reads, the tool's version, the previous
stage's key and the content of the stage's files. Since commits 9be0293
and 9b512d5 the files are every script that a covered script names,
whether sourced, run through exec (the ECO stage's
``scripts/write_spef.tcl`` and what it sources) or given to a tool, with
the sibling modules that a Python script imports and the level's own
script beside each common one that it names (``flow/gemm_core/corners.tcl``
for the ECO stage). The platform scripts and the sign-off helper that the
constraints source count too, and so do the files that a setting names,
which adds the FF tile view and the tile's chain table at the top. A file
keeps the name that the settings or a script give it, and any other file
of the build folder is named from ``RUN_DIR`` (``RUN_DIR/5_2_droute.key``,
``RUN_DIR/../gemm_core/6_final.def``), so no key holds the build folder's
path. ``KEY.inputs`` beside each key lists what it covers. The key file is
still rewritten only when it changes.

The new key text changes every key, so each build made before runs once
more from synthesis. The top's stages from the tree on no longer follow
the FF tile view's date, since their keys cover its content.

Run stage_keys computed every key of both levels without running a stage
(``make BUILD=... .../gemm_tile/6_1_fill.key .../gemm_core/6_1_fill.key``)
in a scratch copy of commit 9b512d5 and in one of commit 4bdfdd5, each in
three build folders: the default ``build`` and two given by absolute paths,
one under ``/var/cache`` and one under ``/tmp``. Each build folder held
copies of the routed tile's views, and each copy the tile's chain table.
The results are given in the following table.

=============================================  ========  ============
Case                                           Before    From 9b512d5
=============================================  ========  ============
Keys equal in the three build folders          1 of 29   29 of 29
Keys rewritten on ``touch`` of two scripts     not run   0
Keys changed by a line added to write_spef     0         4
=============================================  ========  ============

Before, only the tile's synthesis key, which has no previous key, was the
same in all three. The touched scripts were ``scripts/write_spef.tcl``
and ``flow/common/wires.tcl``, and no key file was rewritten (the dates of
all 29 stayed). The added line changed the keys of ``5_3_eco`` and
``6_1_fill`` at both levels and no other, and with the file restored every
key was as before. A probe script in the scratch copy that runs
``python3 flow/common/probe.py``, which imports ``probe_help``, got a key
over all three files, and the key changed with ``probe_help.py``. The
synthesis key of the release 1.1 level computed over its patched sources,
and its key of the released DEF was the same with the default and with an
absolute build folder.

No stage was run on the new keys, and the release 1.1 level's ECO rules,
which use the same script, were not tried. Liberty and LEF files of the
kit are covered only where a setting names them (the SRAM views), and the
kit's cell libraries not at all.
