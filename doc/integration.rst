================================
Antigorite-MSL Integration Notes
================================

Antigorite-MSL is delivered as one hardened block, ``msl_top``, which holds
four lane partitions (``msl_lane``) and the update engine. The chip carries
two instances, each serving four of its eight ingress pipes. The two are
independent. Each has its own pins, tables, register port and reset, and
nothing passes between them. Software that wants the same table contents for
all eight pipes sends every command to both instances. Ports, registers and
every outcome at them are specified in the Antigorite-MSL Interface
Specification, and the function, floorplan and budgets in the Antigorite-MSL
Design Plan.

1 Connections
=============

The pipes of one instance connect as given in the next table. Every key group
and result group sits on the block edge in front of its lane, so pipe n must
be wired to the pins of lane n.

===============================  =========================  ================================================================
Signal group                     Edge                       Connects to
===============================  =========================  ================================================================
``key{n}_*`` (n = 0 to 3)        west, facing lane n        Parser of pipe n, one key per clock, no backpressure
``key_slot``                     west, middle of the stack  The marker of the empty cycle that the four pipes leave every
                                                            32nd cycle, common to the four pipes of the instance
``res{n}_*``                     east, facing lane n        Replication engine of pipe n. Results arrive exactly nine cycles
                                                            after their keys, and every output is 0 when res{n}_valid is 0
``reg_*``                        north, over the engine     The control plane's register host, in the reg_clk domain
``clk``, ``rst_n``, ``scan_en``  west, middle of the stack  Chip clock, reset and scan control
``scan_in``, ``scan_out``        west and east              Chip scan chains (section 5)
===============================  =========================  ================================================================

Status bit 3 reads 0 until the parity change of section 8 arrives, and the
replication engine should already treat a result with bit 3 set as a miss.

2 Clocks
========

``clk`` is the 678 ps core clock and enters at the west pin in the middle of
the lane stack. ``reg_clk`` is the 5 ns register port clock, asynchronous to
``clk``, and enters at the north edge. In scan shift both clocks run at
10 ns. Both clocks must run while either reset is asserted.

The block's port budgets count from the mean clock arrival at its port
registers, which is the convention of the sign-off command, and they leave
out the clock insertion delay of the block. The chip must therefore align
its clock so that the parser's launching registers and the replication
engine's capturing registers see the same edge as that mean arrival, within
the chip's own skew allowance. The insertion delay from the ``clk`` pin to
the mean arrival, and likewise for ``reg_clk``, is delivered with the timing
views. This alignment is an integration requirement. It stays an open point
until the chip's clock plan confirms it, because the result path has only
4 ps to spare at 678 ps (Design Plan, section 13.4).

The budgets that the chip must meet at the pins are given in the next table.

==========================  ==================================================================
Pins                        Requirement
==========================  ==================================================================
``key{n}_*``, ``key_slot``  The chip presents data at most 250 ps after the reference edge and
                            holds it until at least that edge (minimum 0 ps)
``res{n}_*``                The block gives results 300 ps before the next edge and holds them
                            up to it. The chip captures with a setup of at most 300 ps and a
                            hold of at most 0 ps
``reg_*`` inputs            The chip presents data at most 2.5 ns after the reg_clk reference
                            edge (minimum 0 ps)
``reg_ack``, ``reg_rdata``  The block gives them 2.5 ns before the next reg_clk edge
``rst_n``, ``reg_rst_n``    No timing relation to any clock. Each passes a two-flop
                            synchronizer in its own domain
All, scan shift             3 ns each way against the 10 ns clocks
==========================  ==================================================================

Inputs are budgeted with a ``BUFx4_ASAP7_75t_R`` driver and outputs with a
10 fF load.

3 Resets
========

``rst_n`` resets the lookups, the engine and the tables, and ``reg_rst_n``
only the register port's front end. Both are active low and asynchronous at
the pins, and each is synchronized by two flops in its own domain. They may
be asserted alone or together and in any order, with the minimum lengths in
the next table.

=============  =================  =======  ===========================================================
Reset          Minimum low time   In time  Effect
=============  =================  =======  ===========================================================
``rst_n``      128 clk cycles     86.8 ns  Lookups stop and keys in flight lose their results. After
                                           release the lanes clear for 256 cycles and answer keys with
                                           status 4'b0011, and the top clears its tables for 2,048
                                           cycles with STATUS.busy 1 and ready 0
``reg_rst_n``  16 reg_clk cycles  80 ns    The register port front end drops reg_ack and reg_rdata and
                                           ignores reg_req. Lookups, tables and a running command are
                                           not affected
=============  =================  =======  ===========================================================

Both lengths exceed two periods of the other clock plus the longest register
handshake, so that no answer from before a reset is taken for a new request.
After ``rst_n``, software waits for STATUS.ready before its first command. A
command written earlier is refused and sets STATUS.refused. The exact cycles
are given in the Interface Specification, section 6.

4 Register port
===============

The register port is a four-phase request and acknowledge interface with a
12-bit word address and 32-bit data, in the ``reg_clk`` domain. The host
holds the address, write strobe and data stable with ``reg_req`` until it
sees ``reg_ack``, then drops ``reg_req``, and starts the next transfer after
``reg_ack`` has fallen. A plain access is acknowledged after the third or
fourth ``reg_clk`` edge, and a whole transfer with a prompt host takes at most
9 ``reg_clk`` cycles. A window fetch waits while the engine plans or clears.

A command is staged in the ARG registers, started by a write to COMMAND and
complete when STATUS.busy reads 0. RESULT then holds its code and IDs. A
command written while busy is refused and flagged in STATUS.refused, so
software that does not poll busy first must check that flag. With a slot
every 32nd cycle a command completes within 1,700 ``clk`` cycles.

5 Scan
======

Every flip-flop is a scan flop, and the chains are stitched by location
after placement. An instance has 40 chains, numbered as in the next table.
``scan_en`` selects shift and also enables every clock gate in the block, so
the gated flops shift too. In functional mode ``scan_en`` must be 0.

============  =======  ===============================================  =============================================
Chains        Clock    Held in                                          Pins
============  =======  ===============================================  =============================================
8n to 8n + 7  clk      lane n, its chains 0 to 7, chain 0 at the north  scan_in and scan_out facing lane n
32 to 38      clk      top                                              scan_in and scan_out facing the top band
39            reg_clk  top, every reg_clk flop and no other             scan_in[39], scan_out[39] facing the top band
============  =======  ===============================================  =============================================

The chains invert. The ASAP7 scan flop has only an inverted output, so each
flop of a chain inverts the shifted bit, and a pattern leaves a chain of odd
length inverted. The chain lengths follow from the stitched netlist, and the
project's scan shift simulation checks each chain of each level's final
netlist, the one that is handed off, for its length and polarity. In shift
mode both clocks run at 10 ns, and the scan ports have 3 ns each way.

6 Power
=======

The block has one supply pair, ``VDD`` and ``VSS``. Its supply pins are the
M9 straps of the top, 2.0 um wide, with each rail's straps at a pitch of
6.25 um. Below them run M8 straps, 2.0 um wide with each rail's at a pitch
of 6.6 um. The chip feeds them from its bump array or upper grid. The lanes
are joined inside the block through M7 straps at 10.8 um pitch onto their M6
pins. The block routes signals on M1 to M7 and uses M8 and M9 for power
only.

The specification's static IR limit of 3% per rail covers the drop inside
the block, from the M9 feed points down to the cells. It is shared as 2.2%
in the top's grid and 0.8% inside a lane. The top's analysis feeds M9 at an
assumed bump array, stated in the top's sign-off configuration, and a chip
that feeds M9 less densely must run the analysis again with its own feed
points. The drop in the chip's grid above M9 is outside the 3%. The macro
powers used for the IR analysis are given in the next table. Cell power
comes from the workload run's activity and is reported with the sign-off
results.

================  ==========  =====  ======
Macro             Power each  Count  Total
================  ==========  =====  ======
fakeram_256x128   8 mW        32     256 mW
fakeram_256x64    5 mW        64     320 mW
fakeram7_256x256  14 mW       8      112 mW
fakeram7_2048x39  6 mW        1      6 mW
Instance                      105    694 mW
================  ==========  =====  ======

7 Hand-off views
================

``make handoff`` collects the hand-off views from the finished databases of
both levels into ``build/handoff``, with a manifest of SHA-256 sums. They
are listed in the next table. The timing views are written one corner per
session, from constraints without the driving cell, so that the clock
port's driver is not counted into every arc. With several corners loaded
in one session the fast view would take the slow corner's delays and hide
hold misses at the chip; in the lane's views of run 22 the clock-to-output
of ``res_valid`` reads 398 ps at SS, 295 ps at TT and 236 ps at FF.
``make check-views-msl_lane`` (in CI and in ``make measure``) holds every
lane output's fastest clock-to-output in the FF view below 0.8 of the SS
view's, with the TT view's between them; in run 22's views the largest share
is 0.594 (``res_tag[6]``).

============  ======================================================================
View          Content
============  ======================================================================
GDS           msl_top with the four lanes merged (flat), and msl_lane alone
LEF           Abstract of msl_top for the chip, and of msl_lane as placed four times
              in the top
Liberty       Timing models of msl_top and msl_lane at the SS, TT and FF corners,
              one file per corner; the top's model reads the lanes by their own
              models
Netlist       Gate-level Verilog of msl_top and msl_lane, with the scan chains
              stitched
SPEF          Extracted parasitics of each level. ASAP7 has one set of extraction
              rules, which serves every corner. For flat timing the lane's SPEF is
              read once for each of u_lane0 to u_lane3
SDC           The constraints of msl_top and msl_lane for the functional and shift
              modes; the lane's carry its port budgets (Design Plan, section 13.3)
============  ======================================================================

The top's timing model leaves out the write bus's two-cycle exceptions,
which lie inside the top, and its arcs from the key ports and to the result
ports are those of the top's constraints. The lane's port budgets hold in
all four placements against the top's flight times (the project's budget
measure on the layout of run 21, in both modes at SS and FF). The ECO's
databases and records are in ``build/eco`` (``make eco``; section 8). Until the block signs off, the
views come from the best routed databases, and the README says that they
are not signed off.

8 Parity change
===============

After sign-off, one change will arrive as an ECO on the signed-off lane.
Each lane will check the parity bit of the cuckoo entries that it reads,
which the engine already writes, and report a bad entry as a miss with
status bit 3 set. The change sits in R6 beside the cuckoo macros, where
120 ps of setup slack are kept for it. The outline, the pins, the macro
placement, the 9-cycle latency and the abstract (LEF) stay as they are, and
the four lanes keep one abstract. The ECO meets the same limits as the
frozen design at both levels, including flat timing.

For the chip, the ECO brings a new netlist, GDS, SPEF and Liberty of both
levels, and no change of pins, budgets or floorplan. The chip re-reads those
views and repeats its timing and physical checks. From then on
``res{n}_status[3]`` can be 1, always with ``res{n}_hit`` = 0 and
``res{n}_index`` = 0.
