=====================================================
Run 10: Top static drop with the lanes at their feeds
=====================================================

The top's sign-off in run 09 failed ir with 22.3% static drop on VDD and
21.1% on VSS against 2.2%, worst at the centre of ``u_lane3``. This run
reads the command's own voltage and current files, finds that the failure
comes from the way the command draws a hardened block's current, and adds
a stand-in check of the project's own (``make top-ir``) that draws each
lane's current where the top's M7 straps feed its M6 pins. The stand-in
also fails, by a smaller but still large margin, and the cause lies in the
top's upper grid and its feed points.

Diagnosis
=========

The command's script gives each lane instance its 260.4 mW (the lane's own
sign-off power, ``macro_mw.msl_lane``) and runs the solver on the top's
routed database. The solver puts one node on each of the lane's 34 M6 pin
stripes per rail at the middle of the stripe (x = 135.612) and joins them
at one terminal near the lane's centre (135.612, 93.225 in lane 3). Its
current file shows that the whole lane current enters there, which the
lane's own grid never does:

=====================================  ==============  ==============
Figure (command, run 09)               VDD             VSS
=====================================  ==============  ==============
Lane current through the x = 135.612   372.0 of 372.0  372.0 of 372.0
column, each lane                      mA (68 M6       mA (68 M6
                                       segments)       segments)
Voltage at the lane 3 terminal         0.5436 V        0.1477 V
Largest single M6 segment (lane 3)     16.8 mA         12.9 mA
Worst top cell outside the lanes       96.2 mV         66.9 mV
=====================================  ==============  ==============

The top cells in the channels suffer too, because the four centre columns
pull the whole grid down. The lane's own run, fed at the same 748 crossings
per rail, passes with 0.665% on VDD and 0.706% on VSS.

Stand-in
========

``scripts/top_ir.tcl`` runs in the open tool (``openroad -threads 4``). It
reads ``build/signoff/msl_top/layout/final.odb``, sets the ASAP7 sheet and
cut resistances that the command sets, and feeds each rail at the points of
``signoff/msl_top.sources.toml`` as pin boxes the width of the M9 strap,
as the command does. Every top instance gets its total from
``power/instances.tsv`` plus the macro power of ``[power]`` (14 mW for each
256x256 SRAM, 6 mW for the 2048x39), 163.75 mW over 50,128 instances as in
the command. The lane's pin stripes become plain wires of the net, and a
small load cell with one M6 pin is placed on each of the 748 crossings of a
top M7 strap with a lane stripe of its rail, 0.348 mW each. The script
checks that every crossing has its M6 to M7 via, that the count equals the
points of the lane's own run, and that each lane's 0.372 A reaches the top
through those vias. It adds the lane's worst drop from its report and fails
on a missing input, an unparsed line, a solver error or a drop over
``ir_drop_pct``.

The figures of both checks on the same layout are in the next table.

==============================  =========  =========
Figure                          VDD        VSS
==============================  =========  =========
Command (run 09)                22.343%    21.101%
Stand-in, top cells             9.838%     12.914%
Stand-in, worst lane crossing   10.310%    14.663%
Lane's own run                  0.665%     0.706%
Stand-in sum                    10.975%    15.369%
Limit                           2.2%       2.2%
==============================  =========  =========

::

  FIGURE top_ir_VDD_pct 10.975
  FAIL top_ir VDD lane feeds plus lane: 10.975 % (at most 2.2) at top_ir_VDD_u_lane3_396 (252.3800, 85.1250)
  FAIL top_ir VDD top cells: 9.838 % (at most 2.2) at hold6875 (270.2970, 74.7900)
  FIGURE top_ir_VSS_pct 15.369
  FAIL top_ir VSS lane feeds plus lane: 15.369 % (at most 2.2) at top_ir_VSS_u_lane3_718 (99.7400, 9.1410)
  FAIL top_ir VSS top cells: 12.914 % (at most 2.2) at FILLER_1_208 (11.8260, 1.0800)

The run took 436.7 s by the script's clock (7 min 23 s for ``make
top-ir``) on 4 threads. Earlier runs of the same check took 442 to 513 s.

Where the drop is
=================

Half of the VDD pins drop more than 37.6 mV and one in twenty more than
58.1 mV. VSS has a median of 19.1 mV but reaches 102.6 mV along the die's
south edge. Next to a feed point the drop is only 4.5 mV (VDD) and 1.8 mV
(VSS). The current enters one 1.6 um M9 strap at each VDD bump (two at each
VSS bump) at a 1.6 um square: the fed M9 straps carry 24 to 36 mA (VDD)
and 10 to 19 mA (VSS), the other M9 straps at most 3.4 mA, M8 at most
10 mA and M7 at most 5.4 mA. The grid in ``flow/msl_top/pdn.tcl`` has
each rail's M9 at 1.6 um on a 12.5 um pitch (0.25 ohm/um, 3.1 ohm/sq) and
M8 at 1.6 um on 21.6 um (5.4 ohm/sq), so each bump's 18 mA (36 mA for the
east VDD column) spreads through a thin, sparse mesh. The bump array also
leaves edge bands unfed: no VSS bump row lies below y = 50 um, where the
south third of lane 3 sits, and no VDD column lies east of x = 224.2 um.

The upper grid was varied in the scratch session only, by scaling sheet
resistances (a wider strap at the same pitch) and lengthening the feed
boxes. The layout was not changed. The results are in the next table.

==================================================  ==========  ==========
Case (worst lane crossing)                          VDD         VSS
==================================================  ==========  ==========
As routed                                           10.310%     14.663%
M8 at 6.4 um, M9 at 4.0 um                          4.469%      6.728%
Feeds along 16 um of strap under each bump          4.912%      4.049%
Both of the above                                   2.207%      2.057%
M8, M9 and their vias ideal                         0.534%      0.541%
==================================================  ==========  ==========

With ideal M8 and M9 only 0.5% is left, so M7 and below are not the limit.
Widening M8 to 6.4 um at 21.6 um (59% of the layer for both rails) and M9
to 4.0 um at 12.5 um (64%) more than halves the drop, and landing each bump
on 16 um of its strap halves it again, to 2.1 to 2.2% at the crossings.
That meets the 3% that the plan shares between the lane (0.8%) and the top
(2.2%). A sum within 2.2% as well would need denser feeds: M9 of each rail on a 6.25 um pitch so that two or three of
its straps pass under every bump, or a bump array that reaches the south
and east edges.

Grid change
===========

The stand-in first judged the sum of the top's and the lane's drop against
the top's 2.2%. The plan shares the specification's 3% per rail as 0.8%
inside a lane and 2.2% in the top's grid, so it now judges the top's grid
(at the lane feeds and at the top's own cells) against 2.2% and the sum
against 3%. M8 allows straps of 2 um at most (the flow stopped on PDN-0107
at 7.2 um), so both upper layers went to 2 um straps at about 60% cover: M8
at a 6.6 um pitch and each rail's M9 at 6.25 um, so that two or three
straps of a rail pass under every bump. The generated feed points lie every
4 um along each such strap under the 16 um pad. The figures on the new
layout (sign-off run ``--only ir,grid`` into ``build/signoff/top_ir``, then
``make top-ir`` on its database) are in the next table.

==================================  ===========  ===========
Figure                              VDD          VSS
==================================  ===========  ===========
Command's ir check                  5.817%       7.958%
Stand-in, top grid at lane feeds    0.793%       1.540%
Stand-in, top cells                 1.065%       1.332%
Lane's own run                      0.665%       0.706%
Stand-in sum                        1.458%       2.246%
==================================  ===========  ===========

::

  PASS top_ir VDD top grid at the lane feeds: 0.793 % (at most 2.2)
  PASS top_ir VDD lane feeds plus lane: 1.458 % (at most 3.0)
  PASS top_ir VSS top grid at the lane feeds: 1.540 % (at most 2.2)
  PASS top_ir VSS lane feeds plus lane: 2.246 % (at most 3.0)

The command's figure still rests on its one-column model of each lane
(its worst points lie at x = 135.612 in lanes 2 and 3), so the row stays
open in ``signoff/pending`` with a reason that starts with 'tool:', and the
stand-in runs in ``make signoff`` after the top's sign-off. The stand-in
took 588 s on 4 threads.

Not run
=======

No whole ``signoff run`` was made. The stand-in was seen to fail on bad
inputs: with ``tests/cases/top_ir_one_source.toml`` (one feed point on each
rail) it gave 1557.400% on VDD and 2246.170% on VSS and exited 1; a missing
lane report, a source line with a missing comma and settings without the
lane's macro power each stopped it before the solver. It leaves out the
lane's internal grid between its pin stripes (which makes the top figure
pessimistic), the lane's uneven current (its SRAMs and clock), dynamic drop
and current density. The lane's and the top's worst drops lie at different
places, so their sum is an upper bound.
