============================================
Run 20: R6's reserve held by the lane repair
============================================

R6 kept 49.8 ps of setup slack at SS on the routed lane of runs 17 to 19,
against the 120 ps that the plan keeps for the parity change (Design Plan,
section 4). This run found the cause in the lane's repair and changed the
lane's tree and routing stages (commit a569904); the new lane then moved
the top's flat timing and one lane budget, which three changes to the top
mended (commits c08aa13 and 12c22e2). The RTL, the constraints and the floorplans are
unchanged.

Cause
=====

Read from a probe session on the routed lane of run 19 (the flow's
extraction, SS): of R6's 82 endpoints only the four ways' ``hit``
registers were below 120 ps (49.8, 63.4, 64.6 and 83.9 ps), and each was
launched by a key copy register (``compare_key``). Each way has one key
copy, which drives the compares of its four banks along a column of 42 um
macros, and repair had left it on two INVx1 buffers with slews up to
159 ps: 555 ps of data path, of which 310 ps in the copy's clock-to-output
(126 ps at a 104 ps slew) and the two inverters (80 and 103 ps). The
paths from the SRAMs kept 128.2 ps and those from the bank selects
117.0 ps. Repair aims at zero slack, and no constraint told it of
the reserve.

Change to the lane
==================

While the tree stage and the routing stage repair setup, R6's capturing
registers carry the reserve as setup uncertainty on their clock pins: the
constraints' 20 ps and 130 ps more (120 ps kept, 10 ps for the difference
between the layout tool's extraction and sign-off's). Each stage releases
it before it reports, so the reports give the true slack. Placement is
left as it was: a trial that also steered global placement with the
reserve gave R6 165.3 ps but left R1's port paths at -17.4 ps after
routing, since the placer had moved the write-bus registers; without it the
placement is byte for byte that of run 19. The stage slacks below are the
routing stage's reports (the flow's extraction, SS).

=================  ===========  ===========
Stage slack (ps)   Run 19       Run 20
=================  ===========  ===========
R1                 +0.7         +0.1
R2                 +19.5        +35.5
R3                 +43.8        +30.0
R4                 +32.9        +48.2
R5                 +55.1        +59.3
R6                 +49.8        +177.9
R7                 +140.1       +110.6
R8                 +316.7       +290.8
R9                 +244.3       +146.0
=================  ===========  ===========

The lane's timing views changed with it. Every view is still written in a
session of its own corner, from the routed lane (``LANE_VIEW_SOURCE =
5_route``): the clock-to-output of ``res_valid`` reads 405 ps at SS, 300 ps
at TT and 241 ps at FF, so the fast view does not carry the slow delays.
The input constraints moved by -55 to +69 ps from pin to pin at SS, and
``key_src[75]`` now carries 13.0 fF of the lane's own wiring.

Changes to the top
==================

The top was rebuilt on the new views with its flow unchanged. Flat timing
then failed on one path and the budget measure on lane 0:

- ``scan_out[35]``, a top chain's output, kept 37.2 ps of hold at FF in
  the top's timing and -1.1 ps in flat timing. Its budget counts from the
  clock's mean arrival, a top register at the top (whose tree the launch
  shares) and a lane register flat (which shares only the root).
- Lane 0's ``key_src[75]`` missed its input budget by 1.3 ps: its chain
  is a single BUFx2 into the 13 fF pin, with 4.1 ps of fast-corner hold,
  so no faster buffer kept the 10 ps guard.

Three changes followed, each tried on a copy of the build:

1. While the top's repair runs, its own scan outputs (chains 32 to 38) carry
   45 ps of setup and 35 ps of hold in hand in their output delays. A first
   trial with 40 ps of hold alone gave flat hold +69 ps or more but flat
   setup -11.0 ps on ``scan_out[34]``, since the padding ran three buffers
   deep; both reserves together keep the window.
2. The finish stage's chain changes keep a guard of 7 ps of fast-corner hold
   on the chains into the lanes instead of 10 ps. With 7 ps and the first
   change, lane 0's input budget reads +17.1 ps; with 4 ps it read +23.3
   ps, and 7 ps was kept for the margin at sign-off (+5.6 ps of hold,
   ``--only slack`` on the trial). With 7 ps on the result chains as well,
   flat hold from the lanes to the top fell to +0.5 ps (``res1_index[14]``),
   since flat timing reads the lanes' hold at their result pins about 6 ps
   harder than the top's timing, where at the key pins it reads 10 to 15 ps
   easier; the result chains keep 10 ps (commit 12c22e2), which gives
   +3.4 ps with every budget unchanged.
3. The finish stage trims late shadow and count macro clocks on the
   extracted wires, as it does the lane pins: the count macro had taken
   eight delay buffers at global route and came out 90.6 ps after the
   mean at SS against its aim of +20 ps; two came out (FLW-0323).

Results
=======

``make flat-timing measure`` on the built layouts (commit 12c22e2). The
lane's and, before the last finish change, the top's final databases are
byte for byte those of the trials.

=====================================  ==================  ==================
Figure                                 Run 19              Run 20
=====================================  ==================  ==================
R6 at SS (measure)                     49.8 ps             177.9 ps
R6 after the parity ECO (measure)      57.4 ps             178.7 ps
Lane input budgets, func SS            +16.2 to +21.7 ps   +17.1 to +21.6 ps
Lane output budgets, func SS           +6.1 to +47.2 ps    +11.8 to +57.7 ps
Lane input hold budgets, FF            +5.5 to +12.9 ps    +3.3 to +13.1 ps
Flat setup at SS, top into lanes       +9.7 ps             +8.3 ps
Flat hold at FF, worst group           +8.3 ps             +3.4 ps
Clock spread, lane SS (SRAMs counted)  147.9 ps            145.7 ps
Clock spread, top SS (SRAMs counted)   47.2 ps             51.2 ps
Clock spread, top FF                   31.0 ps (pass)      pass
SLVT share lane, top, flat             7.0, 6.7, 6.9%      9.7, 7.6, 9.2%
=====================================  ==================  ==================

R6's reserve passes at both levels of the frozen design and after the
parity ECO, whose own parity registers keep 137.8 ps. The clock spread
with the SRAMs counted still misses and stays listed. The scan shift runs
(``make scan eco-scan``) pass on every chain of both levels and of the ECO.

Sign-off
========

All ran in the working build on signoff 1.6d, one at a time:
``signoff run signoff/msl_lane.toml -j 8 --record`` (17 minutes),
``signoff run signoff/msl_top.toml -j 10 --record`` (59 minutes), then,
after ``make eco`` on this top, ``signoff run signoff/msl_lane_eco.toml -j
10 --record`` (13 minutes) and ``signoff run signoff/msl_top_eco.toml -j 10
--record`` (51 minutes). The new figures are in ``runs/signoff.csv``.

::

  SIGNOFF PASS msl_lane: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF OPEN msl_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, faults, record
  SIGNOFF PASS msl_lane_eco: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF OPEN msl_top_eco (not signed off): 30 passed; open: ir; not applicable: antenna, faults, record

=====================================  ==============  ==============
Figure (sign-off)                      Run 19          Run 20
=====================================  ==============  ==============
Lane setup at SS                       +0.186 ps       +1.6 ps
Lane hold at FF                        +6.5 ps         +7.4 ps
Lane power (typical, workload)         260.9 mW        261.1 mW
Top setup at SS                        +16.8 ps        +12.0 ps
Top hold at FF                         +9.1 ps         +5.6 ps
Top power (typical, workload)          1,205 mW        1,205 mW
Top wire length                        878,110 um      879,420 um
Top static drop, command (VDD, VSS)    5.8%, 8.0%      5.8%, 8.0%
Top static drop, make top-ir           0.79%, 1.54%    0.79%, 1.54%
Lane and top drop, make top-ir         1.46%, 2.25%    1.46%, 2.24%
Lane ECO setup, hold                   +3.8, +7.0 ps   +4.3, +7.3 ps
Top ECO setup, hold                    n/r             +12.0, +5.6 ps
Top ECO drop, command (VDD, VSS)       5.8%, 8.0%      5.84%, 7.99%
=====================================  ==============  ==============

The command's ir check, the 'tool:' row ``msl_top:ir``, was tried again as
the machine's notes ask: it still draws each lane's current at one column
at the lane's centre and reads 5.8174% and 7.9583%, the figures of run 19.
``make top-ir``, the stand-in with each lane drawn at its feeds, passes.

CI (``.ci/run`` with an empty HOME in a fresh clone at commit 7cf6817) ran
its 24 steps with none failing in 70 minutes, and its final databases and
netlist of both levels are byte for byte those signed off here.

Weaknesses
==========

- The lane's R1 keeps +0.1 ps in the flow and its sign-off setup slack
  stays thin, as in run 19.
- The port guard of 7 ps leaves the top's hold at sign-off near 5 ps on the
  key chains; flat timing reads the lane's hold at those pins 10 to 15 ps
  easier than the lane's model does.
- The scan output reserves rest on the difference that the first trials of
  this run showed (14 to 38 ps in hold, about 35 ps in setup); a layout
  whose flat reference lies further from the top's registers can need
  more.
- Flat hold from the lanes to the top keeps 3.4 ps (``res1_index[14]``
  at FF), the thinnest margin of the flat run.
- The finish stage trims a late macro clock by whole delay buffers only,
  so the count macro stays 51.2 ps from the mean at SS, 31 ps beyond its
  aim; that clock row stays listed.
- ``make signoff`` from a clean checkout was not repeated in this run; CI
  rebuilt both levels from a fresh clone instead, without the whole
  sign-off runs.
