Reset ports in the core's Liberty views
=======================================

Release 1.4's core Liberty views read ``hresetn`` up to 299.1 ps and
``rst_n`` up to 93.0 ps optimistic at SS against the core's own timing on
the hand-off netlist and SPEF (Garret-GEMM design review, row V1; chip
integration notes, section 10.3). Run reset_views traced the cause in the
view writer's input and wrote trial views that carry both ports without
that optimism. The released views in ``build/views-1.4`` were only read,
and stay as they are.

The trial was ``make reset-views-trial THREADS=4`` with ``RESET_VIEWS_DIR``
set to a scratch folder outside the repository and the build. It wrote the
core's views at SS, TT and FF from release 1.4's final database, hand-off
SPEF and tile views, and timed them against the core's own timing at each
corner. It took 2 min 46 s and ended with exit code 0. The scratch folder
is not kept.

1 Cause
-------

The views rule writes each corner in a session of its own, from a copy of
the core's constraints without set_driving_cell, with propagated clocks and
the routed SPEF. The copy of release 1.4 differs from the core's
constraints in that line alone, so neither the port driver nor a second
corner in the session enters the views. The optimism comes from the bound
on the resets, which counts from the port to the register's pin with no
clock latency on either side:

::

  set resets [get_ports {rst_n hresetn}]
  set_max_delay $clk_period -ignore_clock_latency -from $resets
  set_false_path -hold -from $resets

The model writer turns every path from an input into a constraint arc
against the clock pin, whose value is the data delay plus the register's
recovery or setup time less the insertion delay of the capturing clock at
that register. For ``hresetn`` the view holds these arcs (first row of each
table, at a clock slew of 0 ps):

::

    pin("hresetn") {
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_14) {
 values("-28.46,-26.48,-24.51,-20.73,-13.62,-2.4,13.29,34.77",\
      ...
        related_pin : "hclk";
        timing_type : setup_rising;
        rise_constraint(template_15) {
 values("67.24,69.22,71.2,74.98,82.09,93.31,108.99,130.48",\

The core's own timing has 382.2 ps from ``hresetn`` to the reset pin of
``u_result.res_valid`` at SS, against a recovery of -22.2 ps, and the clk
insertion at that register is 399.6 ps (early capture edge). The arc
against clk is therefore negative, where the bound alone would give about
360 ps. A timer that reads the view under the same constraints sets the
required time to the bound less the arc and adds no clock latency back,
because of ``-ignore_clock_latency``. The view thus credits each reset
path with the insertion of its capturing clock. Against the own timing at
SS it reads the clk paths of both ports 391 ps better and the hclk paths
82 ps better, so each port's worst path moves from clk to hclk. The
following table shows this for SS (own timing from a scratch script with
the inputs and constraints of ``scripts/reset_ports.tcl``, per capturing
clock, and the view from ``scripts/reset_view_check.tcl`` on the released
view).

=======  ========  ============================================================  ===========  ================
Port     Clock     Worst register in the own timing                              Own slack    Released view
=======  ========  ============================================================  ===========  ================
rst_n    clk       ``u_result.res_valid``, reset pin                             583.3 ps     974.0 ps
rst_n    hclk      ``u_control.u_job_crossing.request_toggle_q``, D pin          594.1 ps     676.3 ps
hresetn  clk       ``u_result.res_valid``, reset pin                             472.9 ps     863.9 ps
hresetn  hclk      ``u_control.u_reset_control.u_fabric_reset.stage1_q``, reset  689.7 ps     772.1 ps
                   pin
=======  ========  ============================================================  ===========  ================

The port's slack in the view is its worst over both clocks, 676.3 ps for
``rst_n`` and 772.1 ps for ``hresetn``, against 583.3 and 472.9 ps in the
own timing. The project's view check repeated the figure of section 10.3
on the released views:

::

  port setup rst_n          view   676.3 ps, own   583.3 ps, difference  +93.0 ps
  port setup hresetn        view   772.1 ps, own   472.9 ps, difference +299.1 ps

The writer gives both ports setup arcs, not recovery arcs, and no hold or
removal arc, since the constraints cut hold on both resets.

2 Trial view
------------

``scripts/reset_view_trial.tcl`` runs in the layout tool with the inputs
and steps of ``flow/gemm_core/views.tcl`` and writes the timing model
twice in one session: first with the propagated clocks, as the views rule
does, and then after ``unset_propagated_clock [all_clocks]``. With ideal
clocks the insertion is zero, so each reset arc is the port's delay to the
register plus the register's recovery or setup time, which is what the
bound asks. The script takes the setup arcs of ``rst_n`` and ``hresetn``
from the second model into the first, with their two table templates
under new names (``reset_template_N``), and writes the result as the
corner's view. The first model equalled the released view byte for byte
at SS, TT and FF, so the trial reproduces the released views from their
inputs. The trial views differ from them in two added templates and the
four reset arcs (five tables) alone.

The arcs keep the setup type. The arc of ``rst_n`` against hclk also holds
its path into the job crossing's D pin, and a recovery arc would go
untimed in a timer with recovery checks off.

The figures per corner are given in the following table. Arrival,
required time and own slack are those of section 10.3, which
``scripts/reset_ports.tcl`` repeated to the tenth of a picosecond on the
same hand-off in this run. The view columns give each port's worst slack
over both clocks in the released and the trial view, and the last column
the trial view's slack less the own one.

=======  =========  ===========  ============  ==========  =============  ==========  ==========
Corner   Port       Arrival      Required      Own slack   Released view  Trial view  Trial-own
=======  =========  ===========  ============  ==========  =============  ==========  ==========
SS       rst_n      271.8 ps     855.2 ps      583.3 ps    676.3 ps       577.0 ps    -6.3 ps
SS       hresetn    382.2 ps     855.2 ps      472.9 ps    772.1 ps       467.0 ps    -6.0 ps
TT       rst_n      193.3 ps     851.5 ps      658.2 ps    726.9 ps       651.8 ps    -6.3 ps
TT       hresetn    268.4 ps     851.5 ps      583.1 ps    797.6 ps       577.0 ps    -6.1 ps
FF       rst_n      150.2 ps     845.7 ps      695.5 ps    750.9 ps       694.7 ps    -0.8 ps
FF       hresetn    205.1 ps     845.7 ps      640.6 ps    812.4 ps       640.0 ps    -0.6 ps
=======  =========  ===========  ============  ==========  =============  ==========  ==========

In the trial view the worst path of both ports is on clk again, as in the
own timing. At SS the view's required time for ``hresetn`` is 468.3 ps at
the core's pin, where the port's arrival is 1.3 ps, so the arc is
364.7 ps against 358.7 ps from the figures of section 10.3 (382.2 ps less
the 22.2 ps of recovery credit and the 1.3 ps at the pin). The trial views
read both ports 0.6 to 6.3 ps pessimistic. That remainder was not traced.
The likely source is the recovery time, which the writer reads at the
ideal clocks' zero slew at the register.

Every other port read as in the released views. The project's view check
(``scripts/check_core_liberty.tcl``) on the trial views found 1 of 798
slacks more than 10 ps off at each corner, the hold of ``hsize[1]`` (25.9,
18.1 and 13.0 ps pessimistic at SS, TT and FF), which the released views
show as well beside the two reset ports.

3 Method for the next build
---------------------------

``make reset-views-trial`` (``scripts/reset_views.mk``) takes these
settings:

==========================  =================================================
Variable                    Default
==========================  =================================================
``RESET_VIEWS_DIR``         ``$(BUILD)/reset-views``
``RESET_VIEWS_FROM``        ``$(BUILD)/views-1.4``
``RESET_VIEWS_SETTINGS``    ``flow/gemm_core_1200_metal/settings.tcl``
``RESET_VIEWS_DB``          ``$(BUILD)/gemm_core_1200_metal/6_final.odb``
==========================  =================================================

At each corner it writes the trial view with ``scripts/reset_view_trial.tcl``,
reports whether the model with the tree equals the view in
``RESET_VIEWS_FROM``, runs the project's view check on both sides and
``scripts/reset_ports.tcl``, and then ``scripts/reset_view_check.tcl``. The
last fails a reset port whose worst slack in the view is 0.05 ps or more
above the own one. Run by hand on the released views with the same own
slacks, it failed both ports at every corner (``rst_n`` and ``hresetn``
+93.0 and +299.1 ps at SS, +68.8 and +214.5 ps at TT, +55.4 and +171.8 ps
at FF).

For the next build the views rule can run ``scripts/reset_view_trial.tcl``
in place of the write step of ``flow/gemm_core/views.tcl``, since its view
equals the rule's but for the reset arcs, and the read-back can take
``scripts/reset_view_check.tcl`` after the view check of each corner. The
trial arcs count from the core's clock pin with no insertion, as the bound
does. A chip that checks the reset ports with the same
``-ignore_clock_latency`` bound reads the core as in the own timing, and a
chip that times them against its propagated clock reads the core
pessimistic by the core's insertion.

4 Not done
----------

The released views, the views rule and the integration notes were left as
they are. The trial views were compared in func mode only, and the
read-back of the views rule (abstracts, GDS, netlists, constraint files)
was not run on them, since only the Liberty views changed. No chip-level
timing was run with the trial views, and no sign-off run was made, since
sign-off does not judge a block's Liberty against its layout. No removal
arc was written: the constraints cut hold on both resets, so neither the
own timing nor the views check the release of ``hresetn`` against hclk at
the port. The 0.6 to 6.3 ps of pessimism in the trial views was not traced.

5 Views rule of the power-recovery build
----------------------------------------

The views rule now takes the method of section 3 for a core whose settings
set ``views(reset_arcs)`` to ``ideal``. It then runs
``scripts/reset_view_trial.tcl`` in place of ``flow/gemm_core/views.tcl``
at each corner (the script now also writes the abstract at SS, as the
other does), and the read-back adds ``scripts/reset_ports.tcl`` and
``scripts/reset_view_check.tcl`` after the view check of each corner, so
that ``make views`` fails on a view that reads either reset port
optimistic. Releases 1.0 to 1.4 set nothing. ``make -n views`` printed the
same commands before and after the change for the hand-offs of releases
1.0, 1.2, 1.3 and 1.4 (87 lines each).

Three runs tested the path, all with THREADS=2, into scratch folders
outside the repository and the build, which are not kept. The setting came
from a scratch settings file that sources the level's settings and adds
the one line.

==========================================  =========================  ==========  ===========
Run                                         Views                      Wall time   Exit status
==========================================  =========================  ==========  ===========
``make views`` on release 1.4's core        written by the new path    6 min 26 s  0
``make views-readback`` on a copy of        release 1.4's, as          4 min 30 s  2
``build/views-1.4``                         released
``make views`` on release 1.5's core        written by the new path    5 min 1 s   0
==========================================  =========================  ==========  ===========

On release 1.4's core the new path wrote views whose abstract, constraints
of both levels in all modes and flat netlist equal those in
``build/views-1.4`` byte for byte, and whose SPEF differs in its date line
alone. The model with the tree equalled the released view at SS, TT and FF,
and the views differ from the released ones in the reset arcs and their
templates. Every read-back check passed. The reset figures equal those of
section 2 to the tenth of a picosecond.

The read-back of the released views is the check's seen-to-fail case. It
failed both ports at every corner, with the figures of section 3:

::

  FAIL rst_n is read 93.0 ps optimistic at SS
  FAIL hresetn is read 299.1 ps optimistic at SS
  FAIL rst_n is read 68.8 ps optimistic at TT
  FAIL hresetn is read 214.5 ps optimistic at TT
  FAIL rst_n is read 55.4 ps optimistic at FF
  FAIL hresetn is read 171.8 ps optimistic at FF
  FAIL views-readback

Release 1.5's core was read as its run folder held it at 04:03 (final DEF
sha256 333afe44), with release 1.5's tile and its views of 03:51. The
tile's hand-off constraints took the abutment hold credit (minimum delays
-2 ps at psum_in, -36 ps at psum_out, -16 ps at scan_in). Every read-back
check passed, and the reset view check read both ports pessimistic, as the
following table shows. The models with the tree, which the work folder
keeps, were read by the same check for comparison and failed both ports at
every corner.

=======  =========  ==========  ===========  ==========  ================
Corner   Port       Own slack   View slack   View-own    View with tree
=======  =========  ==========  ===========  ==========  ================
SS       rst_n      612.0 ps    605.0 ps     -7.1 ps     +101.3 ps
SS       hresetn    526.2 ps    517.9 ps     -8.3 ps     +269.3 ps
TT       rst_n      675.3 ps    666.6 ps     -8.7 ps     +72.7 ps
TT       hresetn    614.1 ps    613.0 ps     -1.0 ps     +198.9 ps
FF       rst_n      705.1 ps    698.8 ps     -6.3 ps     +60.8 ps
FF       hresetn    660.6 ps    654.5 ps     -6.1 ps     +162.8 ps
=======  =========  ==========  ===========  ==========  ================

At SS the worst path of ``rst_n`` in release 1.5's own timing ends at the
job crossing's D pin (``u_control.u_job_crossing.request_toggle_q``), and
in the view it is the arc against hclk, which section 2 keeps as a setup
arc for that reason. The project's view check found 6 of 798 slacks more
than 10 ps off at SS and TT and 2 at FF, all pessimistic, the worst the
hold of ``hsize[1]`` (25.4, 17.7 and 13.5 ps).

The layout of release 1.5 was still being built, so these figures stand
for that database only. The level's settings do not yet set
``views(reset_arcs)``, so ``make low-power-views`` still writes the views
with the tree, and ``build/views-1.5`` does not exist yet.

The core's settings now set ``views(reset_arcs)`` to ideal. On the second
layout of release 1.5 (run power_goal), ``make low-power-views THREADS=4``
wrote ``build/views-1.5`` in 4 min 12 s and every view read back. Both
reset ports read pessimistic at every corner, as listed in the following
table (view minus own timing).

=======  =========  ==========  ===========  ==========
Corner   Port       View        Own timing   Difference
=======  =========  ==========  ===========  ==========
SS       rst_n      590.4 ps    598.6 ps     -8.2 ps
SS       hresetn    507.8 ps    515.6 ps     -7.8 ps
TT       rst_n      658.6 ps    661.6 ps     -3.1 ps
TT       hresetn    603.3 ps    606.1 ps     -2.8 ps
FF       rst_n      686.3 ps    693.4 ps     -7.2 ps
FF       hresetn    645.9 ps    652.9 ps     -6.9 ps
=======  =========  ==========  ===========  ==========
