==========================================================
Run 17: Lane clock pins and key chains at the top's finish
==========================================================

Flat timing of the top of run 15 missed setup at SS from the top's key
ports into the lanes by 19.0 ps, while the top's sign-off, which times the
lanes by their Liberty views, passed with +7.4 ps. This run found the cause
in the finish stage and changed that stage only (commit a3a4d84, with the
repair hook's setup margin in commit 0b48ba2). The lane and every earlier
stage of the top are unchanged: the rebuilt lane's databases and views and
the top's ``5_route.odb`` are byte for byte those of run 15.

Cause
=====

Read from the flow's extracted timing of run 15 (a probe session on
``6_final`` and on the flat design, one line per key port):

- The lanes' registers were clocked 19 to 32 ps after the top's own
  (mean clock arrival at SS 572.1, 584.6, 582.8 and 574.4 ps in lanes 0
  to 3 against 553.0 ps at the top's registers). The lane clock pins had
  been aimed on global-route estimates, and extraction moved the top's
  registers 39 ps earlier but the lane pins only about 25 ps. The finish
  stage logged this (FLW-0317: pins at 269.7 to 282.1 ps against an aim of
  254.4 ps) but only delayed early pins.
- Flat timing counts the key budgets from the mean over all registers, of
  which the lanes hold 77%, so its reference lay 19.7 ps later than the
  top's. Every key port therefore read 20 to 27 ps worse flat than at the
  top; 74 of the 1,108 key ports missed flat.
- The top's hold margin on the keys was spent: the routed repair pads
  endpoints whose hold it judges narrow against coupling and variation
  (1,117 hold buffers in the same step of a trial on this top,
  1,014 in run 17). In a trial with the lane pins aligned, the key ports
  that missed flat came out of that repair with one or two hold buffers
  each and 28 to 45 ps of fast-corner hold slack. Each buffer costs about
  33 ps at SS.

Changes
=======

1. A lane pin more than half a delay buffer late on extracted wires loses
   the delay buffers next to it (FLW-0318): each lane lost one, 19.0 to
   19.7 ps at SS, and its inputs gained 11.7 to 12.0 ps of hold at FF. The
   removal of surplus hold buffers ahead of the last route counts that
   gain (1,685 buffers, against 1,071 in run 15).
2. The routed repair aims at 15 ps of setup slack, since flat timing read
   each key 10 to 13 ps later than the top's view of the lanes once the
   pins were aligned (13.2 ps at most over the key ports of a trial).
   Only the paths into the lanes lie below that margin; the repair reached
   +7.2 ps on them.
3. After the routed repair, the hold padding on the key and scan chains is
   removed again on freshly extracted wires, with the same guard of the
   hold margin and 10 ps (767 buffers), and the merged nets are routed once
   more with no repair behind them.
4. A key chain still short of 15 ps takes the faster threshold flavor of
   its buffers, the slowest first, while its fast-corner hold keeps the
   guard (7 buffers). A flavor has the same footprint and pins, so no wire
   changes.

Results
=======

=====================================  ==============  ==============
Figure                                 Run 15          Run 17
=====================================  ==============  ==============
Top setup at SS, flow                  +6.7 ps         +14.0 ps
Top setup at SS (sign-off, --only)     +7.4 ps         +9.8 ps
Top hold at FF (sign-off, --only)      +8.9 ps         +11.0 ps
Flat setup at SS, top into lanes       -19.0 ps        +0.9 ps
Flat setup at SS, lanes into top       +34.0 ps        +32.7 ps
Flat hold at FF, worst group           +9.9 ps         +9.9 ps
Flat timing (make flat-timing)         FAIL            PASS
Lane input budgets, func SS            -8.6 to -65.8   -3.6 to -39.8
Lane output budgets, func SS           -33.7 to -77.9  -22.6 to -78.1
Lane output budgets, func FF           -11.0, -2.6     -5.5, -5.2
=====================================  ==============  ==============

The sign-off figures of run 17 come from ``signoff run
signoff/msl_top.toml --only slack,electrical`` (both passed; worst setup
key2_grp[77] into u_lane2, worst hold reg_wdata[4] into the register
front end). Flat timing passes in both modes at SS and FF; its worst setup
is +0.9 ps from key0_src[99] into u_lane0 and its worst hold +9.9 ps
inside the lanes. ``make measure`` still misses the lane port budgets, the
clock spread with the SRAMs counted and R6's reserve (``signoff/pending``).

Limits of this change
=====================

The flat margin of +0.9 ps rests on the flow's extraction of the top,
which flat timing reads; the margin of 15 ps is a measured offset, not a
bound. The lane's own key paths keep the repair's hold padding inside the
lane: its routed repair inserted 2,103 hold buffers, and on the lane's
extracted wires 263 of its 277 key ports have hold buffers within two
cells of the pin while their fast-corner hold slack is 22.5 ps at least
(median 33.9 ps) against a setup slack at SS of 1.8 ps at least (median
70.2 ps; a probe session on the lane's ``6_final``). That padding is the
likely reason that the worst key inputs use almost all of their 320 ps
budget, which was not measured path by path. The lane was not changed in this run; taking
that padding out in the lane's finish stage, as at the top, is the next
step for the budgets.
