==================================================================
Run 24: register port repair, the top laid out again, make signoff
==================================================================

A probe of the frozen top's register port after ``reg_rst_n`` found that a
WIN_INDEX write cut by the reset while its fetch waited for the engine kept
the core's handshake from the next request until the engine served the
fetch. This run repaired the register file (an RTL change after freeze,
with the failing test that it needs), moved the scan shift check to the
final netlists, laid the top out again from its new synthesis, mended two
faults that the new layout showed, and ran ``make signoff`` from a clean
checkout of commit e8a1851 (``SIGNOFF_CORES=8``, ``SIGNOFF_RECORD=--record``,
an empty environment but for ``PATH`` and an empty ``HOME``), with CI in a
fresh clone of the same commit beside it. The lane's RTL, constraints and
flow are unchanged, and its databases and stream are byte for byte run 23's.

Changes
=======

- **Register port** (commit e568523). In ``msl_reg_core`` the state SERVE
  went to ABANDON when the synchronized request fell, and ABANDON left only
  on ``access_done``, which the register file raised for a WIN_INDEX write
  only with the engine's ``window_done``. The core now shows its ABANDON
  state to the register file, which withdraws the fetch request at once
  and, one cycle later, when the engine can no longer start it, drops a
  fetch that the engine has not started and reports the access done; a
  fetch that the engine has started (its ``window_active`` flag, now the
  engine's ``window_busy`` output) ends with ``window_done`` as before.
  ``+test=cut_fetch`` cuts a WIN_INDEX write 10 ``reg_clk`` cycles after its
  request with a 16-cycle ``reg_rst_n``, once during the clearing after
  ``rst_n`` and once during the planning of ``cuckoo_fill``'s failing
  insert, and raises a read of ARG_FLAGS in the first cycle after the
  reset. On the RTL before the change the read was acknowledged after edge
  F + 246 in the clearing and F + 121 in the planning (6 errors); on the
  repaired RTL after F + 5 and F + 6, with the read data right, WIN_INDEX
  set and WIN_DATA kept.
- **Scan shift on the final netlists** (commit b24ac25). ``make scan``
  simulated netlists written from the placement databases, so hold repair
  after placement and the top's removal of surplus hold buffers changed
  scan paths that no check then saw. It now simulates each level's
  ``6_final.v``. All 8 lane chains and all 40 top chains pass on run 24's
  final netlists, and each bad input is still refused.
- **Documents** (commit a7762d1): the Interface Specification's register
  port reset, window and clock period statements, the protocol models'
  core in reset, and the integration notes' supply straps.
- **Port buffers** (commit e8a1851). On the first layout of the new top the
  sign-off command's electrical check found ``key2_grp[82]`` and
  ``key3_grp[81]`` meeting the lane pins with no buffer between: route-stage
  repair had left hold buffers alone in the port buffer's place, and the
  finish stage's removal of surplus hold buffers took those too. A chain of
  hold buffers alone now keeps the one that meets the port. A first
  version that kept the port-side buffer of every chain left flat timing
  3.1 ps short on ``key0_src[2]``, whose chain also holds its port buffer,
  and was replaced the same hour.
- **Lane port budget ECO** (commit e8a1851). ``make measure`` then read
  seven port chains over the lane port budgets at SS in flat timing, while
  the sign-off command kept fast-corner hold on them:

  ==================  ==============  ==================  ============================
  Port                Flat margin     Sign-off hold (FF)  ECO
  ==================  ==============  ==================  ============================
  ``key0_src[85]``    -5.9 ps         6.0 ps              hold6384 L to SL, hold16721
                                                          R to L
  ``scan_in[3]``      -4.0 ps         7.9 ps              input1182 R to L
  ``key0_grp[10]``    -3.4 ps         7.3 ps              hold6274 R to L
  ``scan_in[1]``      -2.3 ps         8.2 ps              input1168 R to L
  ``res2_tag[6]``     -2.3 ps         67.7 ps             hold6226 removed
  ``key0_grp[56]``    -0.9 ps         12.9 ps             hold16913 removed
  ``key0_tag[5]``     +0.1 ps         5.7 ps              hold6257 R to L
  ``key0_tag[4]``     +1.0 ps         5.7 ps              hold19471 L to SL
  ``scan_in[4]``      +1.3 ps         7.8 ps              hold6260 R to L
  ``scan_in[2]``      +1.5 ps         8.3 ps              hold6270 R to L
  ==================  ==============  ==================  ============================

  The finish stage's chain passes judge the chains on the top's view of
  the lanes in a session with both corners loaded, where the fast-corner
  hold of ``key0_src[85]`` read 2.5 ps against sign-off's 6.0 ps, so they
  had stopped at their 5 ps guard. The flavors were chosen in a probe of
  the finished top, one change at a time, the most setup gained for each
  ps of fast-corner hold first. A scripted ECO at the end of the finish
  stage, before fill, makes the changes by name, checks each instance's
  master first, and routes the nets of the removed buffers again.

Results in the working build
============================

On the finished top of commit e8a1851: flat timing passes in both modes at
SS and FF (worst setup +2.4 ps, top to lane at SS; worst hold +3.8 ps,
lane to top at FF); ``make measure`` passes every target, with the lane
port budgets at +1.4 ps at least (lane 3 ``key_grp[86]``, func SS), R6 at
142.5 ps, skew within 24.7 ps of the aims and clock-pin slew 34.5 ps at
most; the sign-off command's electrical and slack checks of the top pass,
with fast-corner hold 0.4 ps at ``key0_grp[56]``, whose hold buffer went,
and 2.8 to 5.6 ps at the other changed ports; no port meets logic
directly; the ECO top on the ECO lane's views adds no cell.

Clean checkout
==============

The streams and databases are the same from every build of the same
layout:

========================  ==================  ==================  ==================
File (SHA-256, first 16)  CI, fresh clone     Clean checkout      Working build
========================  ==================  ==================  ==================
msl_lane 6_final.odb      485e0667f565776e    485e0667f565776e    485e0667f565776e
msl_lane 6_final.gds      479381e597d90dc5    479381e597d90dc5    479381e597d90dc5
msl_top 6_final.odb       c46bd7bbf618af15    c46bd7bbf618af15    c46bd7bbf618af15
msl_top 6_final.v         76175b71edbbedfd    76175b71edbbedfd    76175b71edbbedfd
msl_top 6_final.def       257dbdaea3565669    257dbdaea3565669    257dbdaea3565669
msl_top 6_final.gds       804fee9348c7b142    804fee9348c7b142    804fee9348c7b142
========================  ==================  ==================  ==================

``make signoff`` ended ``11 passed, 0 failed`` after 270 minutes, while CI
ran beside it for most of that time. Its whole runs give the next figures;
``--record`` wrote ``runs/signoff.csv`` again.

====================  ===================  ========  ========  ==========  ================
Level                 Verdict              Setup SS  Hold FF   Power       ir (command)
====================  ===================  ========  ========  ==========  ================
msl_lane              SIGNOFF PASS (29)    +8.9 ps   +2.7 ps   261.2 mW    0.55%
msl_top               SIGNOFF OPEN (29)    +7.6 ps   +0.4 ps   1,205.7 mW  5.8174%, 7.9584%
msl_lane_eco          SIGNOFF PASS (30)    +8.1 ps   +2.9 ps   261.5 mW    0.55%
msl_top_eco           SIGNOFF OPEN (30)    +7.6 ps   +0.4 ps   1,210.0 mW  5.8416%, 7.9913%
====================  ===================  ========  ========  ==========  ================

Each top is open on ir alone, in the rows ``msl_top:ir`` and
``msl_top_eco:ir``, tried again here on the new top with the same figures
as before. The top's worst hold is ``key0_grp[56]`` into lane 0, whose
hold buffer the budget ECO took out. The project's steps in the same run:
``make top-ir`` passes (top grid 0.792% and 1.539%, top cells 1.066% and
1.331%, with the lane 1.333% and 2.089% against 3%); ``make scan`` passes
all 8 lane chains and all 40 top chains of the final netlists and refuses
each bad input; flat timing passes in both modes at SS and FF (worst
setup +2.4 ps, top to lane at SS; worst hold +3.8 ps, lane to top at FF);
``make measure`` passes every target, with R6 at 142.5 ps, the lane port
budgets at +1.4 ps at least (lane 3 ``key_grp[86]``, func SS), the lane
views check (38 outputs, FF at most 0.594 of SS), skew within 18.0 ps of
the aims at SS and 24.7 ps at FF, clock-pin slew 34.5 ps at most and the
SLVT share at 7.3% (lane), 9.3% (top) and 7.8% (flat). ``make
eco-flat-timing eco-measure``, run in the working build on the same
databases, passes too (worst setup +1.0 ps, top to lane at SS; worst hold
+4.2 ps, lane to top at FF; R6 138.4 ps).

CI in a fresh clone at commit e8a1851 passed its 27 steps in 108 minutes
with an empty HOME, while the clean checkout's sign-off ran beside it
(``make ci``: ``27 passed, 0 failed``). CI at commit 6d9e541, whose finish
stage differs only in a comment, passed its 27 steps too, in 102 minutes,
with the same databases and streams.

Weaknesses and what was not run
===============================

The hold margins at FF are thin: +2.7 ps in the lane and +0.4 ps at the
top, at ``key0_grp[56]``, where the budget ECO removed a hold buffer; the
next ports changed by the ECO keep 2.8 ps (``key0_src[85]``) and more.
The specification's 8 ps of hold uncertainty lies inside these figures.
Flat timing's setup margin into the lanes fell from +5.1 ps (run 23) to
+2.4 ps, and the lane port budgets' smallest margin from +2.4 ps to
+1.4 ps. The budget ECO names its instances, so any change upstream of the
top's finish stage stops the stage until the choice is made again; its
choices were made in a probe of the finished top, not by a rule of the
flow. The finish stage judges the port chains in one session with both
corners loaded, which read the fast-corner hold of ``key0_src[85]`` 3.5 ps
below the sign-off command's one-corner run; the stage was not changed to
time each corner alone. ``+test=cut_fetch`` covers a fetch that waited for
the clearing or a planning; a fetch cut in the two or three cycles in
which the engine has started it is handled by the same logic but no test
aims at that window. The command's ir check of the top still draws each
lane at one column at its centre; the rows ``msl_top:ir`` and
``msl_top_eco:ir`` stay open, and ``make top-ir`` stands in.
