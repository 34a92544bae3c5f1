=====================================
Run 13: Whole sign-off of the new top
=====================================

The top was rebuilt with the two-cycle write bus data (run 12), the surplus
port hold buffers removed in the finish stage, the engine's write bus
assertions and the wider M8 and M9 grid (run 10), and then run whole with
``signoff run signoff/msl_top.toml -j 10 --record`` (67 minutes, report in
``build/signoff/msl_top``). It passed 28 checks and ended:

::

  OPEN  ir      fail drop/VDD: 5.8174 % (at most 2.2), 40.7 mV at u_lane2 (135.612, 289.257)
                fail drop/VSS: 7.9584 % (at most 2.2), 55.7 mV at u_lane3 (135.612, 92.841)
  FAIL  levels  fail msl_lane: build/signoff/msl_lane/report.json says PASS, but changed since:
                rtl/msl_engine_write.v
  SIGNOFF FAIL msl_top (not signed off): 28 passed; failed: levels; open: ir

Setup at SS passes with +7.4 ps and hold at FF with +8.9 ps, over 54,968
timed endpoints, with the multicycle paths of the write bus noted as
resting on the project's assertion. Bench, coverage, mutants, gatesim,
equivalence, the RTL check, crossings, electrical, clocks, the constraint
checks, DRC, LVS and routing pass. The ir check is open on the command's
model of a hardened lane (row ``msl_top:ir``, reason 'tool:'), and the
project's stand-in passes (run 10). The levels check failed because the
lane's bench reads every RTL file of the top, and the engine's assertions
changed one of them after the lane's whole run of run 09. The lane's run
was therefore repeated (next section).

Figures
=======

The main figures of this run against run 11 are given in the next table.

=================================  ==============  ==============
Figure                             Run 11          Run 13
=================================  ==============  ==============
Setup at SS (sign-off)             -104.3 ps       +7.4 ps
Hold at FF (sign-off)              passes          +8.9 ps
Static drop, command (VDD, VSS)    22.3%, 21.1%    5.8%, 8.0%
Static drop, stand-in top grid     10.3%, 14.7%    0.79%, 1.54%
Flat setup at SS, worst group      -38.3 ps        -19.0 ps
Flat hold at FF, worst group       -0.1 ps         +9.9 ps
Power (typical, workload)          n/r             1,205 mW
Wire length                        855,574 um      875,591 um
=================================  ==============  ==============

What was not run
================

The top's ECO was run with ``--only timing,frozen,rebuilt`` on this top,
not whole (run 12 and ``signoff/pending``, row ``eco``). ``make signoff``
was not run from a clean checkout in this session.
