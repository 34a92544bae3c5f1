===============================================
Run 21: SRAM clock aims, pin buffers and checks
===============================================

The clock measure of run 20 found every lane SRAM far from the registers:
145.7 ps from the mean at SS in the lane, 146.9 ps flat, and the top's
count macro 51.2 ps from the top's mean. The lane's cuckoo macros are
meant to run 60 ps early (Design Plan, section 11), but nothing checked
how close they came, and the plan's clock-pin slew of 60 ps at TT was not
measured at all. This run found the cause, changed the lane's and the
top's SRAM clocking (commits e585dc4 and 0c49aca), held the lane's write
bus to a setup reserve and made every top stage depend on the lane's views
(6cdaad3), and trimmed the lane pins once more at the end of the top's
finish stage (ad4c0f4), and let slow key chains spend more hold.
The RTL, the constraints and the floorplans are unchanged.

Cause
=====

A probe of the routed lane of run 20 (SS, the flow's extraction) read each
SRAM's clock path. Each macro's clock buffer stood at its tap, and an
early aim takes a tap high in the tree: way 3's bank 3 hung 163.8 um from
``clkbuf_1_0_0_clk``, with the 25 fF macro pin at the end of that wire.
The placement estimate, on which the taps were chosen, priced the wire at
144.4 ps with 362.6 ps of slew; extracted it takes 65.2 ps with 164.4 ps.
So the routed cuckoo macros came out 59 to 146 ps early against their aim
of 60 ps, and six had more than 96 ps of slew at the pin. The top's count
macro hung 130 um from its tap and took eight delay buffers at global
route, each new one driving the pin, so that the long wire lost the macro
load in the estimate after the first: it came out 80.6 ps late before the
finish stage took one buffer out, and 58 ps late at sign-off.

Changes
=======

Every lane macro and every top macro now has a BUFx12f beside its clock
pin behind the tap buffer, so the wire from the tap drives one buffer
input in the estimate as in the routed design. After global routing every
lane macro is brought to its aim again with delay buffers ahead of the pin
buffer, as the top's were already. The clock plan (aims of 0 ps for the
fold macros and -60 ps for the cuckoo macros in the lane, +10 and +20 ps
at the top) stands in a table of the plan and in each level's settings,
which the measure reads.

The clock measure now holds every register to 5% of the period (33.9 ps)
from the registers' mean and every SRAM clock pin to the same bound from
its aim, scaled at FF by the ratio of the mean insertion delays at FF and
SS. A new check reads the slew at every register, gate, macro and lane
clock pin at TT against the plan's 60 ps. Each new check was seen to fail
on a small bad input (``make measure-refuses``: an SRAM on the register
edge, a missing SS log, a 200 ps clock edge).

The macros' new timing moved the lane's repair. In a first trial the lane
missed setup at sign-off by 0.9 ps on ``wr_fold_data[113]``, read 1.2 ps
better by the layout tool. A 4 ps reserve on all of R1 mended that but
grew the key pins' hold padding (five hold buffers on ``key_src[96]``), and
flat timing read the keys into lane 0 at -10.1 ps. The reserve now covers
only the write bus's pin registers.

The top's stages had stamped the lane views only at the floorplan, whose
output stays the same while the lane's abstract does. New timing views thus
redid no later stage, and one trial of the top was placed with the views
of the lane before. Every top stage now stamps the lane's LEF, Liberty and
insertion. Lane 2 came out 5.1 ps after its aim, since an early lane's
delay buffers are placed on estimates and routed after, so the finish stage
trims every lane pin once more by flavors on the final extraction (+2.2 ps).

Lane 0's ``key_tag[5]`` then still reached its pin 4.7 ps after the lane's
320 ps input budget at SS. The top's chain (a hold buffer and the input
buffer, 64.8 ps) kept 6.6 ps of fast-corner hold against the lane view,
under the 7 ps guard, so the finish stage took no faster buffer. A key
chain still slower than 55 ps may now spend its hold down to a tighter
guard, since flat timing reads the lanes' key hold easier than the views
do. With 3 ps the budget passed at +5.6 ps, but sign-off read 0.4 ps of
hold on five of lane 0's keys; with 5 ps the budget passes at +2.9 ps,
sign-off reads +2.5 ps of hold and flat timing +7.4 ps into the lanes.

Results
=======

Sign-off figures are from the runs named; the rest are the project's
scripts on the layouts of this run (``make flat-timing measure``).

========================================  ====================  ====================
Figure                                    Run 20                Run 21
========================================  ====================  ====================
Lane cuckoo SRAMs against the mean, SS    -59 to -146 ps        -49 to -68 ps
Farthest sink from its aim, lane SS       145.7 ps from mean    14.1 ps
Farthest sink from its aim, top SS        51.2 ps from mean     24.0 ps
Farthest sink from its aim, flat SS       146.9 ps from mean    27.6 ps
Farthest sink from its aim, flat FF       63.6 ps from mean     35.5 ps (miss)
Clock-pin slew, lane SS                   164.4 ps              43.1 ps
Clock-pin slew at TT, every level         not measured          41.2 ps at most
R6 setup slack (lane, SS)                 177.9 ps              142.5 ps
Lane sign-off setup / hold                +1.6 / +7.4 ps        +8.9 / +2.7 ps
Top sign-off setup / hold                 +12.0 / +5.6 ps       +14.6 / +2.5 ps
Flat setup / hold                         +8.3 / +3.4 ps        +5.7 / +7.3 ps
Lane input budget, worst placement        +17.1 ps              +2.9 ps
Lane output budget, worst placement       +11.8 ps              +4.4 ps
Lane input hold budget, worst, FF         +3.3 ps               +4.7 ps
========================================  ====================  ====================

R6 gives up the time that the far macros took by arriving early, and keeps
22.5 ps above the 120 ps that the parity change is allowed. The lane's
signoff hold of 2.7 ps is on the write bus's pin registers against the
lane's own 0 ps minimum input delay.

Misses
======

One of the project's checks misses and stands in ``signoff/pending``. At
FF the top register ``u_reset.lane3_rst_n`` lies 35.5 ps before the flat
mean (29.8 ps from the top's own), since the lanes move the flat mean
5.6 ps later at FF while their pins are aimed at SS.

A weakness remains in the clock-path slew check, which an SDC limit
(``set_max_transition -clock_path``) would enable: it walks the clock's
fanout, which stops at a hierarchical instance, so flat it would read only
the top's pins. No constraint file sets such a limit, so the check is
skipped with that reason at every level, and the clock-pin check above,
which reads the sinks through the hierarchy, stands for the plan's limit.

Sign-off
========

All ran on signoff 1.6d in the working build, one whole run at a time:
``signoff run signoff/NAME.toml --record``, with their figures in
``runs/signoff.csv``. The lane gives SIGNOFF PASS (29 checks) and the
lane ECO SIGNOFF PASS (30 checks, +8.1 ps setup, +2.9 ps hold). The top
gives SIGNOFF OPEN (29 checks pass) and the top on the ECO lane SIGNOFF
OPEN (30 checks pass), each with ir alone open: the command reads 5.8174%
and 7.9583% (ECO 5.8414% and 7.9913%), the same as on run 20's layout,
and ``make top-ir`` reads the top grid at 0.79% and 1.54%, with the lane
1.33% and 2.09% against 3%. ``make scan`` passes every chain at both
levels. CI in a fresh clone at commit 531295f passed its 24 steps in 68
minutes, and its final databases of both levels are byte for byte those
signed off here. ``make signoff`` from a clean checkout was not run.
