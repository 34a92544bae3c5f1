================================================
Run 18: Whole sign-off on the top of run 17
================================================

After the finish stage of run 17 the lane's databases were rebuilt byte for
byte, but its GDS was written again with a new time stamp, so the lane's
whole run was repeated before the top's. Both ran in the working build on
signoff 1.6d, one at a time: ``make signoff-msl_lane SIGNOFF_CORES=8`` (19
minutes), then ``signoff run signoff/msl_top.toml -j 12 --record`` (53
minutes), whose new figures are in ``runs/signoff.csv``.

::

  SIGNOFF PASS msl_lane: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF OPEN msl_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, faults, record

The lane passes every check, ``rebuilt`` among them now that the feed
points are built first (run 16). The top passes every check but ir, which
is open on the command's model of a hardened lane (row ``msl_top:ir``,
reason 'tool:'); ``levels`` passes on the lane's new run.

=====================================  ==============  ==============
Figure (sign-off)                      Run 15          Run 18
=====================================  ==============  ==============
Lane setup at SS                       +0.186 ps       +0.186 ps
Lane hold at FF                        +6.5 ps         +6.5 ps
Top setup at SS                        +7.4 ps         +9.8 ps
Top hold at FF                         +8.9 ps         +11.0 ps
Top power (typical, workload)          1,205 mW        1,205 mW
Top wire length                        875,591 um      875,691 um
Top static drop, command (VDD, VSS)    5.8%, 8.0%      5.8%, 8.0%
Throughput, latency (bench)            3,875, 9        3,875, 9
=====================================  ==============  ==============

The top's worst setup path is key2_grp[77] into u_lane2 and its worst
hold path reg_wdata[4] into the register front end. Flat timing of this
layout passes (run 17), and so does the flat timing of the ECO levels built
on it (+2.1 ps setup at SS from the top into the lanes, +9.9 ps hold at FF
inside the lanes; ``make eco-flat-timing``).

The project's IR stand-in, ``make top-ir``, ran on this top's sign-off
layout and power report and passes as on run 15: top grid at the lane
feeds 0.793% (VDD) and 1.539% (VSS), top cells 1.065% and 1.331%, and with
the lane's own drop 1.458% and 2.246% against 3%.

Parity ECO
==========

The ECO was built again on this top (``make eco``; the lane ECO is the
patch of runs/r11 on the unchanged lane, and the top on the ECO lane's
views needed no cell) and run whole after the frozen levels, one at a time:
``signoff run signoff/msl_lane_eco.toml -j 12`` (11 minutes) and
``signoff run signoff/msl_top_eco.toml -j 12 --record`` (52 minutes, its
first figures in ``runs/signoff.csv``).

::

  SIGNOFF PASS msl_lane_eco: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF OPEN msl_top_eco (not signed off): 30 passed; open: ir; not applicable: antenna, faults, record

The lane ECO keeps +3.8 ps of setup at SS and +7.0 ps of hold at FF, with
no change to ports, pins, outline, placement or clock tree. The top ECO
changes no port, logic or clock tree of the frozen top, times as the
frozen top does (setup +9.8 ps, hold +11.0 ps) and reads 1,208 mW on the
workload. Its ir check is open as at the frozen top (5.8351% and 7.9827%,
row ``msl_top_eco:ir``). ``make eco-measure`` keeps R6 at 57.4 ps against
the 120 ps of the plan (row ``measure:r6``).
