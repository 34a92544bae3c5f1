==================================================
Run 12: Top write bus and port hold buffers
==================================================

The whole top sign-off of run 11 missed setup at SS by 104.3 ps on 127
endpoints, every one a write bus data pin of ``u_lane3``:

::

  OPEN  slack  fail setup/func/SS: -0.10434 ns, u_engine.u_write.wr_fold_data[23]$_SDFF_PP0_/QN to
               u_lane3/wr_fold_data[23]; 127 of 27291 endpoints miss, by 0.8378 ns in all

The bus runs about 600 um from the engine's registers to lane 3 through
three repeater segments in the channels, and no cell can stand over a lane.
The flow had read -4.8 ps on the same layout. Its extraction takes the via
resistance from the technology LEF, which gives none, while sign-off sets
the kit's values (17.2 ohm a cut on V1 to V3 down to 6.3 ohm on V8 and V9),
and each repeater segment climbs to M7 and back. That is the likely cause of
the difference, which was not measured net by net. The flow still extracts
without via resistance.

Write bus
=========

The engine loads the bus data at least two edges before it raises an
enable (STEP or MOVE_LOAD, then SHADOW_READ and SEND) and changes it only
after the enables have fallen and the nine-cycle gap has run out. A lane
takes the bus into ungated pin registers at every edge but uses them only
behind its registered enable. The data lines are therefore two-cycle paths
into the lanes, and the top's SDC says so with ``set_multicycle_path -setup
2`` and ``-hold 1`` through the lanes' data pins. The enables stay
single-cycle paths. The plan (section 6) states the rule.

The testbench now carries ``tb/msl_bus_check.sv``, which watches the bus at
``u_lane0`` in every run and fails a cycle in which the data changes while
an enable is 1. The same module checks the ID reuse rule of plan section
5.5 on the committed fold writes: a freed ID may take a new address only ten
or more cycles after its delete write. The plan had named a testbench
assertion for that rule, but none existed until this run. ``make
bench-checks`` feeds the module legal and bad bus sequences (data loaded
with the enable, data or index changed during the hold, an ID reused six
cycles after its delete) and passes only when each bad one is caught and the
legal ones are clean. The top bench passed with the check in place
(``--only bench``, 11 of 11 items, 184 s).

Port hold buffers
=================

Flat timing then missed setup at SS on the key paths into the lanes
(-23.9 ps) and on a scan input into the engine (-0.9 ps). Both paths carried
hold buffers at the top that the extracted fast corner did not need: hold
repair runs on estimated wires, and the key and scan chains were left with
30 to 45 ps of fast-corner hold slack. The top's finish stage now removes,
nearest the lane first, the hold buffers of each key and scan input chain
while the extracted FF hold slack of the port keeps the 8 ps margin and
10 ps more, routes the merged nets again and repairs on extracted wires
once more. The first try with 4 ps more left one endpoint at 6.3 ps; the
wider guard kept the same endpoint, which the repair could not raise (its
round was not kept). The finish stage removed 1,046 of the 12,910 hold
buffers.

Results
=======

The next table gives the figures before and after, on the layouts of run 11
and of this run.

==============================================  =============  =============
Figure                                          Run 11         Run 12
==============================================  =============  =============
Sign-off setup at SS, top (--only timing)       -104.3 ps      passes
Sign-off hold at FF, top (--only timing)        passes         passes
Flat setup SS, top into lanes                   -38.3 ps       -21.4 ps
Flat setup SS, inside the top                   -14.1 ps       +1.1 ps
Flat hold FF, inside the top                    -0.1 ps        +4.4 ps
Hold buffers at the top                         n/r            11,864
==============================================  =============  =============

The remaining flat miss is ``key0_grp[23]`` into ``u_lane0/r1_group[23]``.
Flat timing counts port budgets from the mean arrival over all registers
(604.5 ps), while lane 0's clock pin came out of extraction at 268.8 ps
against 293.8 to 296.5 ps for lanes 1 and 2, so its R1 registers capture
94 ps before that mean. The lane clock pins were aligned on global-route
estimates to within 6 ps of their aim, and extraction moved lane 0 by
21 ps. That miss stays in ``signoff/pending`` under ``flat-timing``.
