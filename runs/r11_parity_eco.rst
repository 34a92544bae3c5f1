=====================================
Run 11: Parity ECO on the frozen lane
=====================================

The parity check went in as an ECO on the signed-off lane of run 09 (commit
80e1c7a and its layout). ``make eco-msl_lane`` applies ``eco/parity.patch``
and ``eco/tb.patch`` to a copy of the sources, synthesizes the patched lane,
copies the cones of the changed registers into the routed database and
reroutes the touched nets. ``make eco-msl_top`` then times the frozen top on
the ECO lane's views. The top of 17:39 was used as the start, since the top
is being rebuilt for a constraint change. Timing figures are the sign-off
command's unless marked as the layout tool's.

Rule
====

The earlier patch let a key hit in another way while status bit 3 reported
a bad word. The integration notes (section 8) promise that bit 3 comes only
with ``res_hit`` = 0 and ``res_index`` = 0, so a bad word in any of the four
ways now turns the lookup into a miss. The rule stands in the patched
interface specification (section 2.5). The testbench plants read faults
through a model of the cuckoo macro. Its parity run failed on the frozen RTL
with 42 errors and passes on the patched RTL.

Causes and fixes
================

The first ECO passed R6 easily but moved two lane outputs at the top.
``scan_out[5]`` came 50 ps later, because its chain ends on the compare bank
register of way 3, which now also fed the parity select through a long
wire. ``res_valid`` came 1 ps later, because the new R7 register hung on the
leaf of the result registers. The top had 1.1 and 0.8 ps to spare there.
Start registers now drive the new cones through a buffer beside them (or
tap an inverter of the start where the register drives a port), and each
new register goes on the nearest leaf that clocks no port register or
clock gate. The lane's output arcs then moved by 0.5 ps at most.

The new registers had first been placed at the mean of their data pins,
which stretched their leaves and moved up to 1,400 start registers by as
much as 8 ps. They now stand beside a sink of their leaf.

The port budgets count from the register nearest the mean clock arrival.
The five new registers moved the mean by 0.07 ps, and the register chosen
moved from 333.2 to 334.0 ps. The frozen lane had kept only 0.2 ps on its
write bus inputs, so sign-off failed on them::

  FAIL  slack        35 of 36 items passed, 217 s
        fail setup/func/SS: -0.000614 ns (at least 0), wr_fold_data[100] to
        fold_write_data[100]$_DFF_P_/D; 5 of 21753 endpoints miss, by 0.001545 ns in all

A second session of the ECO now times the result on extracted wires and
gives the next faster threshold to start buffers on port paths with less
than 3 ps of setup slack, where hold keeps 8 ps. That swapped 59 buffers
without moving a cell or a wire.

Results
=======

The ECO added 1,084 cone gates, 27 isolation cells, 5 registers and 1 hold
buffer, removed 3 cells (two gates and the tie of the old status bit),
moved no start cell and rerouted 2,180 nets. The stage slacks at sign-off
are given in the next table.

====================  ================  ================
Figure                Frozen (run 09)   ECO
====================  ================  ================
Setup at SS, worst    +0.2 ps           +3.8 ps
Hold at FF, worst     +6.5 ps           +7.0 ps
R6 hit at SS          58.3 ps           67.1 ps
R6 index at SS        135.5 ps          126.2 ps
R6 parity at SS       none              133.4 ps
R7 hit at SS          247.6 ps          354.1 ps
R7 index at SS        152.1 ps          130.3 ps
R6 parity hold at FF  none              46.8 ps
R7 hold at FF         47.0 ps           43.5 ps
Synthesized cells     24,981            26,185
Power                 260.9 mW          261.2 mW
====================  ================  ================

R6 keeps 67.1 ps at sign-off against the 120 ps that the plan reserved,
which stays open in ``signoff/pending``. The layout tool read R6 at 57.4 ps
and the parity registers at 132.5 ps.

``signoff run signoff/msl_lane_eco.toml --record`` gave:

::

  PASS  slack        36 of 36 items passed, 318 s
  PASS  frozen       7 of 7 items passed, 150 s
          note: placement: frozen.except allows 3 changes
          note: clock_tree: frozen.except allows 5 changes
  PASS  mutants      2 of 2 items passed, 2399 s
  figures: ... power_mw=261.2 period_ns=0.678 setup_slack_ns=0.003839 hold_slack_ns=0.006977
  SIGNOFF PASS msl_lane_eco: 30 passed; not applicable: antenna, levels, faults, record

At the top, no lane pin fails on the ECO views that passed on the frozen
ones, so ``flow/msl_top/eco.tcl`` added no cell and the top's layout is the
frozen one with the ECO lane's GDS merged in. The layout tool read the worst
lane pin at +0.2 ps setup (frozen views -4.8 ps) and 13.0 ps hold (13.0 ps).
``signoff run signoff/msl_top_eco.toml --only timing,frozen,rebuilt,goals``
and ``--only layout,levels`` passed frozen, clocks, electrical, sdc,
constrained, exceptions, placement, macros, grid, routing, power (the lanes
at 261.2 mW each) and levels, and failed these:

::

  FAIL  slack        35 of 36 items passed, 642 s
        fail setup/func/SS: -0.096351 ns (at least 0), u_engine.u_write.wr_fold_data[23]$_SDFF_PP0_/QN
        to u_lane3/wr_fold_data[23]; 124 of 27291 endpoints miss, by 0.7961 ns in all
  FAIL  ir           0 of 2 items passed, 1112 s
        fail drop/VDD: 22.411 % (at most 2.2), 157 mV at u_lane3 (135.612, 93.225)
        fail drop/VSS: 21.165 % (at most 2.2), 148 mV at u_lane3 (135.612, 92.841)

Both misses are the frozen top's own (run 09: -104.3 ps on 127 endpoints,
22.3% and 21.1%), and stand in ``signoff/pending``. The goals check also
reported the bench figures as unmeasured, since the bench was not run. Flat timing on
the ECO levels (``make eco-flat-timing``) gave the frozen figures within
0.3 ps: setup -14.1 ps inside the top and -38.3 ps from the top into the
lanes at SS, hold -0.3 ps inside the top at FF (frozen -0.1 ps), with the
lanes' own paths passing. The scan shift passed all 8 lane chains and all
40 top chains through the ECO lanes.

Not run
=======

No whole run was made of the top ECO, so its bench, coverage, mutants,
gatesim, equivalence, RTL, structure, crossing, DRC and LVS checks were not
run. The top ECO ran on the top of 17:39, not on the rebuilt top, and must
be repeated from it (``ECO_TOP_START``). ``make eco-measure`` gave the
measure script's R6 at 57.4 ps (frozen 49.8 ps), the lane's SLVT share at
9.6% (7.0%), and the lane budgets in the four placements and the clock
measures failing as on the frozen levels, within 1 ps at SS. At FF the
output budget of lane 2 fell from 27.7 to 3.6 ps and that of lane 0 rose
from -3.3 to 20.9 ps, which was not looked into.

On the rebuilt top
==================

The ECO was repeated in the main build on the lane of run 09 and the top of
run 15 (``make eco``, 1 min 43 s). The patched lane synthesized to the same
netlist and the ECO gave the same layout as above (identical DEF), and the
top on the ECO lane's views again needed no repair (``lane_pins_failing 0``,
``cells_added 0``). The lane ECO's whole run was repeated, since the lane's
bench reads the engine file that gained its assertions after the run above.
A first repeat failed ``frozen`` and ``goals`` only because ``make
eco-flat-timing``, started at the same time, rebuilt the ECO copy (with
identical results) while the command was reading its start DEF; the second
repeat ran alone on the lane (``runs/signoff.csv``).

The top ECO ran with every group but ``drc``, ``routing`` and ``levels``
(``--only``, into ``build/signoff/msl_top_eco.most``). Setup and hold at
both corners, bench, coverage, mutants, gatesim, equivalence, the RTL
check, frozen, crossings, LVS and the constraint checks passed. Its power
and ir checks could not run, because the lane ECO's report was being
rewritten by the repeated lane run. Run again afterwards with ``levels``
(``build/signoff/msl_top_eco.power``), power and levels passed and ir stayed
open on the command's one-column lane model (5.835% on VDD, 7.983% on VSS,
row ``msl_top_eco:ir``). Flat timing of the ECO levels
(``make eco-flat-timing``) misses only from the top into the lanes at SS,
by 15.1 ps (the frozen levels miss by 19.0 ps on the same path group).
DRC and routing of the top ECO were not run: the ECO adds no cell or wire
at the top, and the top's own whole run passed both on the same layout.
