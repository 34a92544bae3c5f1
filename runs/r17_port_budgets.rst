=====================================================
Run 19: Lane port budgets in every placement
=====================================================

The lane port budget measure (``make measure``) missed on the layout of run
17 in every placement: at SS by -3.6 to -39.8 ps on the key inputs and by
-22.6 to -78.1 ps on the results, at FF by -5.5 ps on results of lane 0,
and by 38 to 148 ps in mode ``shift``. This run found four causes, three
in the top and one in the plan, and changed the top's clock and finish
stages (commits ca1865d and 51a215f) and the lane's shift budgets (commit
509696d). The lane's layout is unchanged: its databases, GDS and views are
those of run 17.

Causes
======

Read from probe sessions on the top of run 17 (the flow's extraction, one
corner a session, every key and result chain listed with the delay of each
buffer at SS and FF):

- Result chains kept the routed repair's hold padding. The 120 result
  ports had 380 hold buffers, three a port on average, with up to 55 ps of
  fast-corner hold slack left, and the chain from a lane's result pin to
  the port took up to 157 ps at SS against the top's share of 70 ps. The
  finish stage took padding out of the key and scan input chains only.
- Weak drivers into heavy lane pins. Some lane key pins carry 15 to 18 fF
  of the lane's own wiring; a BUFx2 port buffer takes 86 ps at SS into them
  with a slew of 140 ps. On the result side, a hold buffer that drives the
  port's 10 fF took 58 ps.
- Lane clocks apart at FF. The lane pins were aligned at SS, but the nearest
  lane (lane 2, trunk of 131 um) had made up its delay with ten BUFx4f
  delay cells and the farthest (lane 0, 515 um) with trunk wire. Cells slow
  down more than wires from FF to SS: with the pins trimmed to within 4 ps
  of each other at SS (a trial of change 2 below on the old trunks), lane 2
  was clocked 18.5 ps before lane 0 at FF. An early lane at FF needs more hold padding on its results
  and a late one on its keys, and each ps of fast-corner delay costs about
  2 ps at SS.
- The plan gave the lane 3 ns each way in mode ``shift``, the same as the
  top gives the outside, which left the top 0 ps for its port buffers, hold
  chains and the ``key_slot`` fan-out.

Changes
=======

1. Clock stage: matched lane trunks. Every trunk takes the farthest lane's
   length (515 um); a shorter one first zigzags along the channel east of
   its pin, its buffers at alternate ends so that each hop is a wire of
   about 100 um (lane 1: 2 hops, 196 um; lane 2: 4 hops, 385 um; lane 3:
   2 hops, 189 um). A first version that folded the path with buffers every
   120 um along it added no wire, since consecutive buffers then stood a few
   um apart, and left the FF spread as it was; it was not kept.
2. Finish stage: after the late lane pins lose their delay buffers, the
   rest of each pin's error is trimmed to 2.5 ps by the threshold flavor of
   the delay and trunk buffers ahead of it (FLW-0319).
3. Finish stage: after the routed repair, hold padding also goes from the
   result and lane scan output chains, the buffers slowest at SS first,
   down to 10 ps of fast-corner hold slack on the port path.
4. Finish stage: a chain into or out of a lane still slower than 45 ps at
   SS takes, one change at a time, the faster threshold flavor or the
   four-fold size of a buffer, whichever gains the most at SS for each ps
   of fast-corner hold that it spends, while the hold slack keeps 10 ps;
   where no such change is left, a hold buffer goes if the hold keeps 12
   ps (103 buffers resized, 620 given a faster flavor, none removed).
5. Plan, lane constraints and both lane sign-off configurations: the lane
   takes 3.3 ns each way in mode ``shift``.

The guard of 10 ps is the flow's own margin above the 8 ps hold
uncertainty of the constraints. The chains are judged in a session with
both corners loaded, which reads the key chains 2.0 ps worse and the
result chains 1.7 ps better than a session with the fast corner alone (as
sign-off reads them): on the final top the lowest hold slack of a port
chain with the fast corner alone is 8.4 ps on the results and 12.1 ps on
the keys.

Results
=======

The figures of run 19 come from ``make flat-timing measure`` on the built
layouts (top commit 509696d); the trials on copies of the top's routed
stage gave the same figures, and the top's final database of the build is
byte for byte the trial's.

=====================================  ==================  ==================
Figure                                 Run 17              Run 19
=====================================  ==================  ==================
Lane input budgets, func SS            -3.6 to -39.8 ps    +16.2 to +21.7 ps
Lane output budgets, func SS           -22.6 to -78.1 ps   +6.1 to +47.2 ps
Lane input budgets, func FF            +30.9 to +32.7 ps   +43.2 to +47.8 ps
Lane output budgets, func FF           -5.5 to +31.7 ps    +33.4 to +61.9 ps
Lane input hold budgets, FF            +5.4 to +20.0 ps    +5.5 to +12.9 ps
Lane budgets, mode shift               -38 to -148 ps      +180 to +292 ps
Lane pins at FF, spread (SS aligned)   18.5 ps (trial)     7.1 ps
Flat setup at SS, top into lanes       +0.9 ps             +9.7 ps
Flat hold at FF, worst group           +9.9 ps             +8.3 ps
Flow setup, hold at the top (6_final)  +14.0, +11.0 ps     +12.2, +10.0 ps
=====================================  ==================  ==================

The output margins count the common clock path of the constraints'
reference register and the lane's launching register, so the lane that
holds the reference reads up to some 40 ps better than the others: the
reference lies in lane 1 at SS (its +47.2 ps) and in lane 3 at FF (its
+61.9 ps). Without that lane the result margins at SS are +6.1 to +18.0 ps.
The measure now names the reference register.

The other targets of ``make measure`` are as in run 17: the clock spread
with the SRAMs counted (lane 147.9 ps, top 47.2 ps at SS, flat 147.7 ps)
and R6's reserve (49.8 ps against 120 ps) miss and stay listed; the SLVT
share is 7.0% (lane), 6.7% (top) and 6.9% (flat).

Sign-off
========

The lane's sign-off configurations changed (shift budgets), so both lane
runs were repeated; the lane's layout and GDS are those of run 17. All ran
in the working build on signoff 1.6d, one at a time: ``signoff run
signoff/msl_lane.toml -j 8 --record`` (21 minutes), ``signoff run
signoff/msl_top.toml -j 10 --record`` (65 minutes), then, after ``make
eco`` on this top, ``signoff run signoff/msl_lane_eco.toml -j 10 --record``
(20 minutes) and ``signoff run signoff/msl_top_eco.toml -j 10 --record``
(58 minutes).
The new figures are in ``runs/signoff.csv``.

::

  SIGNOFF PASS msl_lane: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF OPEN msl_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, faults, record
  SIGNOFF PASS msl_lane_eco: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF OPEN msl_top_eco (not signed off): 30 passed; open: ir; not applicable: antenna, faults, record

=====================================  ==============  ==============
Figure (sign-off)                      Run 18          Run 19
=====================================  ==============  ==============
Lane setup at SS                       +0.186 ps       +0.186 ps
Lane hold at FF                        +6.5 ps         +6.5 ps
Top setup at SS                        +9.8 ps         +16.8 ps
Top hold at FF                         +11.0 ps        +9.1 ps
Top power (typical, workload)          1,205 mW        1,205 mW
Top wire length                        875,691 um      878,110 um
Top static drop, command (VDD, VSS)    5.8%, 8.0%      5.8%, 8.0%
Lane ECO setup, hold                   +3.8, +7.0 ps   +3.8, +7.0 ps
=====================================  ==============  ==============

The top's worst setup path is now key1_src[93] into u_lane1 and its worst
hold path key0_src[103] into u_lane0, a key chain at the port guard. The
ir check, tried again on this layout as the machine's notes ask of every
'tool:' row, reads the same 5.8174% and 7.9583% with each lane's current
at one column at its centre, and stays open (row ``msl_top:ir``). The
project's stand-in, ``make top-ir``, ran on this top's sign-off layout and
power report: top grid at the lane feeds 0.792% (VDD) and 1.539% (VSS),
top cells 1.065% and 1.331%, and with the lane's own drop 1.457% and
2.246% against 3%; it passes.

After the whole runs, commit 11da20c fixed the port chains' hold guard in
the finish script, where it had been read from the environment with the
same default; the rebuilt top's database, DEF and netlist are byte for byte
those that were signed off, and only the GDS's time stamps differ.

Parity ECO
==========

The ECO was built again on this top (``make eco``): the lane ECO is the
patch of runs/r11 on the unchanged lane, and the top on the ECO lane's
views failed no lane pin and needed no cell. The lane ECO keeps +3.8 ps of
setup at SS and +7.0 ps of hold at FF. The top ECO times as the frozen top
does (setup +16.8 ps, hold +9.1 ps), reads 1,208 mW on the workload, and
its ir check is open as at the frozen top (5.8351% and 7.9826%, row
``msl_top_eco:ir``). ``make eco-flat-timing`` passes in both modes at SS
and FF (setup +9.7 ps from the top into the lanes, hold +7.7 ps at FF
inside the top), and ``make eco-measure`` holds the lane budgets in all
four placements (results at SS +8.1 ps at least) and keeps R6 at 57.4 ps
against the 120 ps of the plan (row ``measure:r6``); its clock rows miss
as on the frozen levels.

Continuous integration
======================

``.ci/run`` ran in a fresh clone at commit 11da20c with an empty HOME: 24
steps passed, none failed, in 76 minutes. Its build of both levels from
the sources gave final databases, DEFs and netlists byte for byte those
that were signed off here. The later commits change documents and records
only.

Limits
======

- The budget margins are a few ps where the chains are held by their hold
  guard (results of lane 3 at +6.1 ps at SS, key hold at FF +4.9 ps into
  lane 0 on the ECO). They were not judged against a second extraction.
- The chain changes are judged on the flow's extraction and the lane
  views; sign-off's own extraction gives the top +9.1 ps of hold on a key
  chain whose flow figure was 12.1 ps.
- The measure reads output margins with the common clock path of the
  reference register that the constraints choose, which lies in a lane;
  that lane reads up to some 40 ps better (see Results).
- R6's reserve and the clock spread with the SRAMs counted are unchanged
  and stay listed in ``signoff/pending``.
