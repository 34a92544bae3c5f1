===================================================================
Run 22: lone register clocks and make signoff from a clean checkout
===================================================================

Run 21 left one of the project's checks open: at FF the top register
``u_reset.lane3_rst_n`` lay 35.5 ps before the flat design's mean clock
arrival, against the bound of 5% of the period (33.9 ps). This run found
the cause, changed the top's finish stage (commit 4c38f60), and then ran
``make signoff`` from a clean checkout for the first time since the
feed-point fix of run 16. The RTL, the constraints, the floorplans and the
lane's flow are unchanged.

Cause
=====

A probe of the top's final database (one corner loaded at a time, the
flow's extraction) listed the top registers by clock arrival. Five lay far
from the others, all of them reset distribution registers that placement
put in the lane channels near the lanes' reset pins:

==================================  ==============  ==============
Register                            SS, from mean   FF, from mean
==================================  ==============  ==============
``u_reset.lane3_rst_n``             -23.7 ps        -29.9 ps
``u_reset.u_core_sync.stage1``      -24.0 ps        -26.3 ps
``u_reset.lane1_rst_n``             -24.0 ps        -22.4 ps
``u_reset.lane2_rst_n``             -22.4 ps        -21.6 ps
``u_reset.u_core_sync.stage2``      -18.7 ps        -19.6 ps
==================================  ==============  ==============

The next register lay 8.6 ps from the mean. Each of the five hangs at the
end of a chain of three to ten BUFx4f that clocks it alone, which the tree
builder balanced on its estimate. The lanes, which hold 77% of the flat
design's registers, move the flat mean 5.6 ps later at FF than the top's
own, so ``u_reset.lane3_rst_n`` came 35.5 ps early in flat timing. Its data
paths keep 220 ps of setup slack and 48 ps of hold slack at the top, so a
later clock costs nothing there.

Change
======

On the final extraction of the finish stage, after the last lane pin trim,
each top register more than 15 ps from the mean at SS or FF that has
buffers of its own takes slower (or, if late, faster) threshold flavors of
those buffers, one at a time, each the change that brings the worse
corner nearest the mean, until it is within 2.5 ps or no change helps
(Design Plan, section 11). A flavor keeps the footprint and the wires, so
no routing changes, and no other register moves. The 49 other registers
more than 15 ps from the mean (late group stash registers at SS, up to
17.8 ps) share their buffers and are left alone. The finish log reads:

::

  u_reset.lane1_rst_n          -24.0/-22.4 ps -> +10.2/-11.3 ps, 7 changes
  u_reset.lane2_rst_n          -22.4/-21.6 ps ->  -8.1/-16.9 ps, 3 changes
  u_reset.lane3_rst_n          -23.7/-29.9 ps -> +13.0/-17.9 ps, 6 changes
  u_reset.u_core_sync.stage1   -24.0/-26.3 ps -> +11.1/-13.6 ps, 6 changes
  u_reset.u_core_sync.stage2   -18.7/-19.6 ps ->  -3.8/-14.7 ps, 3 changes

A slower flavor slows a buffer about three times as much at SS as at FF,
so the registers end a little late at SS and still early at FF. Every
other line of the finish log is unchanged, and the reset group's setup
slack at SS rose from 280.5 to 288.0 ps.

Results
=======

Sign-off figures are from the whole runs below; the rest are the project's
scripts (``make flat-timing measure``, ``make eco-flat-timing eco-measure``)
on the layouts of this run.

==========================================  ====================  ====================
Figure                                      Run 21                Run 22
==========================================  ====================  ====================
Farthest sink from its aim, top SS          24.0 ps               22.2 ps (a macro)
Farthest sink from its aim, flat SS         27.6 ps               18.6 ps (a macro)
Farthest register from the mean, top FF     29.8 ps               17.9 ps
Farthest sink from its aim, flat FF         35.5 ps (miss)        23.5 ps
Top sign-off setup / hold                   +14.6 / +2.5 ps       +13.3 / +2.6 ps
Top power (sign-off)                        1,205.3 mW            1,205.3 mW
Flat setup / hold                           +5.7 / +7.3 ps        +5.1 / +7.3 ps
Flat setup / hold, ECO levels               +5.9 / +7.4 ps        +6.8 / +7.2 ps
Lane input budget, worst placement, SS      +2.9 ps               +2.4 ps
Lane output budget, worst placement, SS     +4.4 ps               +3.9 ps
Lane input hold budget, worst, FF           +4.7 ps               +4.6 ps
R6 setup slack (lane, SS; after the ECO)    142.5 / 138.4 ps      142.5 / 138.4 ps
==========================================  ====================  ====================

The top's worst setup path at sign-off is the one of run 21
(``scan_in[37]`` into an engine stash register) and lost 1.3 ps, and the
flat key paths into lane 0 lost 0.5 to 0.6 ps, though the changed
registers lie on none of these paths. Their ports are timed from the
register arrival that ``at_mean_arrival`` picks, which the change can move;
that the shifts come from there is likely but was not traced. The lane
is unchanged byte for byte.

Clean checkout
==============

``make signoff SIGNOFF_CORES=8 SIGNOFF_RECORD=--record`` ran in a fresh
clone of commit 917429c with ``build/`` a link to an empty folder, on
signoff 1.6d, with CI running beside it. It rebuilt both levels from the
RTL to GDS and ran every step in turn: the lane's whole run, the top's,
``make top-ir``, ``make scan``, ``make flat-timing``, ``make measure``,
``make eco`` and the ECO's whole runs of both levels.

Every database of the clean build equals the working build's byte for
byte (SHA-256): the lane's and the top's ``6_final.odb``, ``6_final.def``,
the top's ``5_route.odb`` and ``6_final.v`` and the lane's FF timing view.
The FF view gives ``res_valid`` a clock-to-output of 236 ps at FF against
398 ps at SS, since each corner's view is written in a session of its own.

::

  SIGNOFF PASS msl_lane: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF OPEN msl_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, faults, record
  SIGNOFF PASS msl_lane_eco: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF OPEN msl_top_eco (not signed off): 30 passed; open: ir; not applicable: antenna, faults, record

The whole of ``make signoff`` took 168 minutes and ended ``11 passed, 0
failed``. Setup and hold at sign-off: lane +8.9 and +2.7 ps, top +13.3 and
+2.6 ps, lane ECO +8.1 and +2.9 ps, top ECO +13.3 and +2.6 ps; power 261.2,
1,205.3, 261.5 and 1,209.6 mW. The top's worst hold path is
``key0_tag[4]`` into lane 0, where the finish stage let slow key chains
spend hold down to 5 ps (run 21). ``record`` is not applicable in these runs, since ``--record`` writes the
figures that it would compare; ``runs/signoff.csv`` is the clean run's.
The top's ir check reads 5.8174% and 7.9583%, as in row ``msl_top:ir``,
and the ECO top's 5.8414% and 7.9913%;
``make top-ir`` passes (top grid 0.792% and 1.539%, with the lane 1.333%
and 2.089% against 3%). ``make scan`` passes every chain at both levels and
refuses each bad input, flat timing passes at SS and FF in both modes, and
``make measure`` passes every target.

The ir row was also tried again alone on the top of run 21 (``--only ir``,
19 minutes) before the change: 5.8174% and 7.9583%, the same figures.

CI in a fresh clone at commit 917429c passed its 24 steps in 68 minutes
with an empty HOME, and at commit 1895926 (a README line later) in 66
minutes; its final databases of both levels equal the clean checkout's
byte for byte (SHA-256).

Weaknesses and what was not run
===============================

The top's hold margin at sign-off is thin: +2.6 ps at FF on ``key0_tag[4]``
into lane 0, where the finish stage lets a key chain slower than 55 ps
spend its fast-corner hold down to a 5 ps guard as the layout tool reads
it. The sign-off command's notes on closing (``signoff help closing``,
section 'asap7, at 20,000 cells and more') tie a 6 ps difference in
fast-corner hold to reading the SPEF once for several corners, as the
finish stage does. A probe of the final top tried it: with SS and FF
loaded, ``key0_tag[4]`` reads -1.0 ps of hold at FF whether the SPEF is
read once or once per corner (``read_spef -corner``), and +3.8 ps with FF
alone loaded, against sign-off's +2.6 ps. The SPEF read is thus not the
cause; the session's corners are, through the register arrival that the
port budgets count from (``at_mean_arrival``), as run 20 found. The flow's
port hold figures are therefore not sign-off's, within a few ps either
way, and the margin is left as it is.

No lane change was made, so the lane's whole run is the clean checkout's
alone. The clean checkout's runs are the only whole runs of this layout.

Later checks on the same layouts
================================

The sign-off command's notes on closing were corrected after this run: a
partition's timing view for each corner is to be written in a session of
its own, since with several corners loaded the fast view gets the slow
delays. The lane's views already are (``flow/flow.mk``); in this run's views
``res_valid`` leaves the clock after 398 ps at SS, 295 ps at TT and 236 ps
at FF. A check of the three views now holds every lane output's fastest FF
clock-to-output below 0.8 of its SS one, with TT between
(``make check-views-msl_lane``, in CI and in ``make measure``): it passes
with 38 outputs and a largest share of 0.594 (``res_tag[6]``), and it
refuses ``tests/cases/measure_view.lib`` given as every corner's view
(``make measure-refuses``, now in CI).

The ir rows were tried again alone (``--only ir``, 4 threads, 20 minutes
each) on signoff 1.6d:

=========================================  ==========  ==========
Run                                        VDD         VSS
=========================================  ==========  ==========
msl_top, working build                     5.8174%     7.9583%
msl_top_eco, clean checkout                5.8414%     7.9913%
msl_top_eco, working build                 1.0707%     1.04%
=========================================  ==========  ==========

The last figure does not count. In the working build the lane ECO's GDS was
streamed again after its whole run, and the new stream differs from the
one that the run's report names only in the date in its header. The command
then took no power for the hardened lanes (its script gives each of
``u_lane0`` to ``u_lane3`` 0.0 W, where the clean checkout's gives 0.2615 W
each), wrote no note about it, and passed. The rows ``msl_top:ir`` and
``msl_top_eco:ir`` stay open. The top's configuration names the lane's
power (``macro_mw.msl_lane``) and is not affected; the ECO top's takes it
from the lane ECO's report, so ``make eco-signoff`` runs the lane ECO's
whole sign-off before the top's, on the same streams.
