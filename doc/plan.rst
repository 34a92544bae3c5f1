==========================
Antigorite-MSL Design Plan
==========================

1 Design
========

Antigorite-MSL is the MLD snooping lookup of the switch ASIC, with IPv6
source-specific multicast compression. For every key it folds the 128-bit
IPv6 source and group into 11-bit IDs, looks up the VLAN and the two IDs in a
four-way cuckoo table, and returns a 16-bit replication-list index with a hit
bit and four status bits. One instance serves four ingress pipes, and the
chip carries two instances.

The block is built in ASAP7 for a 678 ps clock (1.475 GHz) at SS, 0.63 V and
100 C. Four identical lane partitions each serve one pipe. A lane takes one
key per clock with no backpressure and returns its result exactly nine cycles
later. The top holds the update engine with its shadow tables and reference
counts, the register port, and the wiring between the pins and the lanes.
The pipes leave every 32nd cycle empty and mark it with ``key_slot``, and the
engine writes all four lanes in that cycle. Throughput is four lookups per
clock in 31 of every 32 cycles, which is 5.72 G lookups/s.

The names in the next table are used alike in the RTL, the constraints, the
flow, the sign-off configuration and the documents.

==============================================  ===============================================================================================
Item                                            Name
==============================================  ===============================================================================================
Top level                                       ``msl_top``
Lane partition, one abstract placed four times  ``msl_lane``, instances ``u_lane0`` (north) to ``u_lane3`` (south)
Top units                                       ``u_reg_front`` (``msl_reg_front``), ``u_engine`` (``msl_engine``), ``u_reset`` (``msl_reset``)
Core clock, 678 ps                              ``clk``
Register port clock, 5 ns, asynchronous         ``reg_clk``
Modes                                           ``func``, ``shift`` (both clocks at 10 ns, ``scan_en`` = 1)
Resets, active low, asynchronous at the pins    ``rst_n`` (core), ``reg_rst_n`` (register port)
Size parameter                                  ``S``, fold stash entries per table, 20 as built, legal 4 to 20
==============================================  ===============================================================================================

The ports, the registers and every outcome seen at them are specified in the
Antigorite-MSL Interface Specification. This plan gives the function behind
them, the physical plan and the budgets.

2 Tables
========

2.1 Macros
----------

All 105 macros are SRAM views of the ASAP7 platform, each behind a wrapper
module. They are single-ported. A macro's chip enable is low whenever it is
idle, and its clock is never gated. The macros are listed in the next table.

=====  ====================  =============  =====  ================================
Level  Macro                 Size (um)      Count  Use
=====  ====================  =============  =====  ================================
Lane   ``fakeram_256x128``   16.72 x 84.0   8      Fold tables, 2 per way and table
Lane   ``fakeram_256x64``    16.72 x 42.0   16     Cuckoo table, 4 banks per way
Top    ``fakeram7_256x256``  33.25 x 84.0   8      Shadows of the lane tables
Top    ``fakeram7_2048x39``  20.33 x 166.6  1      Reference counts
=====  ====================  =============  =====  ================================

2.2 Fold tables
---------------

Each lane holds a source fold table and a group fold table. A table has two
ways of two banks, and each bank is one ``fakeram_256x128`` addressed by row.
A fold entry is the 128-bit address, and zero marks an empty slot. An address
hashes to one row in each way (``h0`` in way 0, ``h1`` in way 1) and may sit
in either bank of that row, so it has four candidate slots, and all four
macros of a table are read for every key. The ID of a slot is
{way, bank, row}, 10 bits.

Each table also has a fold stash of S entries in flip-flops. An entry holds
the 128-bit address and a valid flop, which is set when the written data is
not zero. An address stored in stash entry i has ID 1024 + i. Fold entries
never move, because the slot number is the ID.

2.3 Cuckoo table
----------------

The cuckoo table holds 4,096 entries in four ways of four banks, each bank
one ``fakeram_256x64``. Its key is {``vlan[11:0]``, ``sid[10:0]``,
``gid[10:0]``}, 34 bits. The candidate index of a key in way w is
``h_w(key)``, whose bits 9:8 select the bank and bits 7:0 the row. A lookup
enables only that bank in each way. The cuckoo stash holds 2S entries of
64 bits in flip-flops, each with a valid flop that takes the written bit 62.
The fields of a cuckoo entry are given in the next table.

=====  ============================================================
Bits   Field
=====  ============================================================
63     Parity, even over the whole word (bit 63 = XOR of bits 62:0)
62     Valid
61:50  VLAN
49:39  Source ID
38:28  Group ID
27:12  Replication-list index
11:0   Filter flags, stored and returned on register reads
=====  ============================================================

An entry matches a key when its valid bit is 1 and bits 61:28 equal the key,
which is a 35-bit compare. A delete writes the whole word to zero, whose
parity is also zero. The frozen design carries the parity bit without
checking it.

2.4 Shadows and counts
----------------------

The top keeps a copy of every lane table in its shadows, so that the engine
can plan without reading the lanes. The arrangement of the shadow rows is
given in the next table.

==================  ========================  =========================================================================
Shadow              Macros                    Row r
==================  ========================  =========================================================================
Source fold, way w  1 per way (2)             bits 255:128 bank 1, bits 127:0 bank 0, both at row r
Group fold, way w   1 per way (2)             as the source fold shadow
Cuckoo, way w       1 per way (4)             bank b at bits 64b+63:64b, all at row r
Counts              1 (``fakeram7_2048x39``)  word at address ID: bits 12:0 source count, 25:13 group count, 38:26 zero
==================  ========================  =========================================================================

The source count of an ID is the number of stored cuckoo entries whose source
ID it is, and the group count likewise. Copies of the three stashes sit in
flip-flops beside the shadows.

3 Hash functions
================

Every hash is a CRC computed as the remainder of the input polynomial,
multiplied by x^n, divided by the generator polynomial. The most significant
input bit goes first, the initial value is 0, and there is no reflection and
no final inversion. The lanes, the top, the reference model and the
testbench use exactly the functions in the next table.

===================  =========================  ==  =======================
Hash                 Input                      n   Generator (without x^n)
===================  =========================  ==  =======================
Fold row, way 0      address[127:0]             8   0x07
Fold row, way 1      address[127:0]             8   0x1D
Cuckoo index, way 0  {vlan, sid, gid}, 34 bits  10  0x233
Cuckoo index, way 1  {vlan, sid, gid}           10  0x3D9
Cuckoo index, way 2  {vlan, sid, gid}           10  0x175
Cuckoo index, way 3  {vlan, sid, gid}           10  0x2B9
===================  =========================  ==  =======================

The RTL has two combinational units, ``msl_fold_hash`` (parameter ``POLY``,
8 bits) and ``msl_cuckoo_hash`` (parameter ``POLY``, 10 bits). The four fold
candidates of an address are, in allocation order, (way 0, bank 0, row h0),
(way 0, bank 1, row h0), (way 1, bank 0, row h1) and (way 1, bank 1, row h1).

The reference values in the next table were computed with the RTL units and
with an independent model, which agree.

======================================  ====  ====
Address                                 h0    h1
======================================  ====  ====
``0x0000...0001`` (``::1``)             0x07  0x1D
``0x20010db8000000000000000000000001``  0x7B  0x43
``0xff3e0000000000000000000080000001``  0x68  0x95
======================================  ====  ====

The cuckoo reference values follow in the next table. The key is written as
the 34-bit value {vlan, sid, gid}.

==================  ===========  =====  =====  =====  =====
(vlan, sid, gid)    Key          w0     w1     w2     w3
==================  ===========  =====  =====  =====  =====
(7, 0, 0)           0x001C00000  0x14E  0x386  0x1F3  0x181
(10, 3, 9)          0x002801809  0x3CF  0x132  0x1E9  0x3CE
(4095, 2047, 2047)  0x3FFFFFFFF  0x13E  0x321  0x200  0x2A2
==================  ===========  =====  =====  =====  =====

4 Lane pipeline
===============

A key is on the west pins in cycle 0 and its result is on the east pins in
cycle 9. Register stage Rn is loaded at the nth rising edge after cycle 0.
The stage plan in the next table fixes the work of each stage, where it is
placed and its budget. A budget is the data path from the launching clock
pin at SS, with the 10% derate of the typical-only SRAM views included. The
period also carries 20 ps of setup uncertainty, the setup of the capturing
register (50 ps at a macro) and 5% OCV on the data path (section 13.4).

=====  ==========================================================  =====================  =======================================
Stage  Work                                                        Placed                 Budget
=====  ==========================================================  =====================  =======================================
R1     Key fields and ``key_slot`` captured in ungated registers,  West edge, north edge  298 ps from the key pins (data there at
       write bus captured in ungated pin registers at every edge                          320 ps), 170 ps from ``key_slot``,
                                                                                          ``wr_*`` and ``rst_n``
R2     Fold hashes (one per way and table) drive the fold macro    West strip, fold       520 ps
       addresses, or the registered fold write when R1 holds a     region
       slot. Fold stash compare (S entries per table). Address
       copies registered beside each table's macros
R3     Fold read (240 ps derated) and 128-bit compare beside each  Fold pin channels      500 ps
       of the eight macros
R4     Slot ID and hit per table, merged with the stash hit, and   Middle strip           400 ps
       moved east
R5     Four cuckoo hashes of (vlan, sid, gid) drive the cuckoo     Middle strip, cuckoo   520 ps
       macro addresses, or the held write when R4 holds the slot.  region
       Cuckoo stash compare (2S entries). Key copies beside each
       way
R6     Cuckoo read and 35-bit compare in each bank, then bank      Cuckoo pin channels    490 ps, 120 ps of slack kept
       select per way. Each way's hit and index registered
R7     Way select, merged with the stash hit and the fold misses   Cuckoo region          450 ps
R8     Status and result formation                                 East strip             400 ps
R9     Output registers                                            East edge              270 ps from clock pin to output pin
=====  ==========================================================  =====================  =======================================

R6 is the tightest stage, and the later parity check lands there, so it keeps
120 ps of setup slack at SS after routing, and the cuckoo pin channels are
placed below 55% local density. The parity tree of that change runs beside
the 35-bit compare and joins it in the last gate before the R6 registers.
Work may move between stages as long as the latency stays exactly nine
cycles and no budget above is exceeded.

When several ways match, which happens only while an entry is being moved
and both copies carry the same word, the lowest way wins, then the lowest
stash entry. The same order applies to the fold slots and the fold stash.
The result of every key, including keys that arrive with ``key_slot``, keys
during the clearing after reset and keys with an all-zero address, is given
by the result rules of the Interface Specification, section 2.3.

5 Update engine
===============

5.1 Commands
------------

The engine takes insert and delete commands from the register port. It
copies the command arguments when it accepts a command, so the host may stage
the next command while one runs. A command written while the engine is busy
is refused and flagged. Every write of a command is planned on the shadows
before the first one is made, so a command that fails writes nothing. The
engine runs one command at a time.

5.2 Steps
---------

The engine takes the steps below in order. The first step that fails ends
the command with its result code, and the codes are listed in the Interface
Specification, section 5.

1. An opcode other than 1 (insert) or 2 (delete) gives code 7.
2. A source or group of all zeros gives code 4.
3. The source is searched in its four candidate slots in the source fold
   shadows and in the source stash copy, and the group likewise in the group
   table. If both are found, the key {vlan, sid, gid} is searched at its
   candidate index in each cuckoo way (valid 1 and equal key) and in the
   cuckoo stash copy.

An insert then continues as follows.

4. If the key is stored, its index and flags are rewritten at its place by
   one cuckoo write, and the result is code 1.
5. Every address not found gets a slot, the source first. The slot is the
   first free candidate in the allocation order of section 3, else the
   lowest free stash entry. If there is neither, the result is code 5.
6. The cuckoo placement is planned (section 5.3). If it fails, the result is
   code 6.
7. If the source count of the source ID or the group count of the group ID
   is already 8,191, the result is code 8. A newly allocated ID has count 0.
8. Both counts are incremented, the writes are made (section 5.4), and the
   result is code 0.

A delete continues as follows.

4. If the key is not stored, which includes an address that is not found,
   the result is code 3, with no write and no count change.
5. The entry's place is written with an all-zero word, and both counts are
   decremented. Each count that reaches zero frees its ID, whose fold entry
   is then written to zero, the source first. The result is code 2.

A count can never exceed the number of stored keys, which is at most
4,096 + 2S (4,136 at S = 20). Code 8 is therefore a guard that ordinary
traffic cannot reach, and only a preloaded count can test it.

5.3 Cuckoo placement
--------------------

A cuckoo slot (w, i) is free when its shadow word has valid 0. The placement
of a key K is planned in three steps, and the first that succeeds is taken.

a. Level 0: the first way w, in ascending order, whose slot (w, h_w(K)) is
   free takes K with no move.
b. Displacement: a depth-first search for a path of at most four moves, in
   the order given below. The first path found is taken.
c. Stash: the lowest free cuckoo stash entry takes K with no move. If none
   is free, the command ends with code 6.

The search of step b follows this procedure, in which a path is the list of
slots whose entries are displaced, starting with the slot that K takes.

::

    for w0 in 0..3:
        if expand(path = [(w0, h_w0(K))], depth = 1): return path

    expand(path, depth):
        E = entry in the last slot of path, sitting in way wE
        for u in 0..3, u != wE:                       # free alternative
            s = (u, h_u(E))
            if s is free: append s to path; return found
        if depth == 4: return not found
        for u in 0..3, u != wE:                       # descend
            s = (u, h_u(E))
            if s is on path: skip
            if expand(path + [s], depth + 1): return found
        return not found

Depth counts the displaced entries, so a path moves at most four entries and
takes at most five writes with the key. The search runs on the shadows as
they stand before the command.

5.4 Write order
---------------

The engine makes one write per slot, in this order:

1. the new source fold entry, if the source was allocated,
2. the new group fold entry, if the group was allocated,
3. the moves of the displacement path from its free end, so the last
   displaced entry is written into its free slot first, then each earlier
   entry into the slot that the later one left, and finally K into its slot.

A moved entry's old place is overwritten only by the next write, so every
stored key is present in at least one place in every cycle, and a lookup of
a stored key never misses during a move. A moved entry keeps its whole word,
parity included. A delete writes the cuckoo entry first and then the fold
entries whose counts reached zero.

The lane write bus can carry a fold part and a cuckoo part in one transfer,
and a lane commits both (section 6). The engine uses one part per slot,
which is the reference order that the model and the testbench follow.

The engine updates the counts before its first write, and a shadow word or
stash copy when it puts the matching write on the bus, so the shadows lead
the lanes by at most one write. ``busy`` falls 14 cycles after the slot of
the last write, nine cycles after that write is committed in every lane. A
command without writes ends when its planning ends.

The path search takes seven cycles for each entry that it visits, and two
more for each entry that it descends from. It visits at most 4, 12, 36 and
108 entries at depths 1 to 4, which is at most 1,225 cycles. With the fold
and stash scans (3S cycles) and the count checks, planning takes at most
1,400 cycles at S = 20.

5.5 ID reuse
------------

An ID freed by a fold delete is not given to a new address within nine
cycles of its delete write, so no lookup still in a lane can pair the old
address with the new meaning. One write per slot makes this true by
construction, because writes are at least 11 cycles apart (section 6). An
assertion in the engine's write registers checks that no write is sent
before the gap after the last transfer has run out.

6 Write protocol at the slot
============================

The top drives one write bus (``wr_fold_*``, ``wr_cuckoo_*``) to all four
lanes from registers at the south edge of the top band, and holds it stable
until it has seen a slot. Each lane captures the bus in ungated pin registers
at every edge and commits a write only from those registers, so all four
lanes write on the same edge. The next table follows a slot whose marker is
on the pins in cycle 0.

=======  =====================================================================
Cycle    Event
=======  =====================================================================
0        ``key_slot`` = 1 on the west pins, write bus on the north pins
edge 1   R1 captures ``key_slot``, and the lane pin registers hold the write.
         The top registers ``key_slot`` on the same edge
1        R1 holds the slot, and the fold macros (or the fold stash) are driven
         with the fold write, if ``wr_fold_en`` was 1
edge 2   Fold write committed, and cuckoo part copied into the holding
         registers. The engine drops its enables
2 to 10  Bus idle, and the engine presents no new write
4        R4 holds the slot, and the cuckoo macros (or the cuckoo stash) are
         driven from the holding registers
edge 5   Cuckoo write committed
11       Earliest cycle in which the next write can be on the bus
=======  =====================================================================

A key on the pins in cycle k reads the fold tables at edge k + 2 and the
cuckoo table at edge k + 5, and the fold and cuckoo stashes are compared in
the same cycles. A key before the slot therefore sees none of its writes, and
a key after it sees all of them. A lookup and a write never meet on one macro
in one cycle, because the slot cycle carries no lookup.

The engine loads the bus data (every ``wr_fold_*`` and ``wr_cuckoo_*`` line
except the two enables) at least two edges before it raises an enable, and
changes it only while both enables are low. A lane's pin registers take the
data at every edge, but the lane uses them only behind a registered enable.
The data lines from the engine to the lane pins are therefore timed as
two-cycle paths, while the enables are single-cycle paths. This gives the
bus to lane 3, about 600 um from the engine, a second period. An assertion
in the engine's write registers fails any load of the bus data while a
write is pending or sent, in every RTL run of the testbench.

A second slot within a write's hold (a slot in cycle 1) captures the same bus
again and repeats the same writes one edge later, which is harmless. A slot
while the bus is idle commits nothing. Writes during a lane's clearing after
reset are not committed (section 7.4).

7 Resets
========

7.1 Core reset
--------------

``rst_n`` is asynchronous at the top pin. It passes a two-flop synchronizer,
then one distribution register per lane at the south edge of the top band,
the lane's ``rst_n`` port and one pin register inside the lane, so all lanes
leave reset on the same edge. Inside, it is synchronous, and no flop has an
asynchronous reset. While reset is active every clock gate's enable is
forced to 1, so the synchronous reset reaches every flop behind a gate.
Clocks must run during reset.

A core reset alone does the following:

* Every pipeline valid is cleared. Keys in flight lose their results, and
  keys that arrive during reset are not accepted.
* The engine abandons a running command. Its registers, including the
  command arguments, the window and the result registers, return to their
  reset values, and the write bus goes idle.
* After release, each lane clears its 24 macros and its stashes in 256 cycles
  (section 7.4), and the top clears its shadows, counts and stash copies in
  2,048 cycles, during which ``STATUS.busy`` = 1 and ``STATUS.ready`` = 0.
* The register front end is not reset, and it launches no new request until
  it sees the core out of reset. The core's handshake state is reset, but
  its answer data is held and not reset. A transfer whose answer had reached
  the front end completes with the data read before the reset, and one whose
  answer had not is served again after the reset ends.

7.2 Register port reset
-----------------------

``reg_rst_n`` is asynchronous at the top pin and synchronized by two flops in
the ``reg_clk`` domain. It resets only the register front end, which drops
``reg_ack`` and ``reg_rdata`` to 0, clears its request and its sequence bit,
and ignores ``reg_req`` while in reset. The engine, the registers, the tables
and the lookups are not affected, and a running command completes. A write
in flight takes effect if the core saw its request before the front end
dropped it, and otherwise not.

7.3 Minimum lengths
-------------------

Each reset must last longer than two periods of the other clock plus the
longest register handshake. The two periods let the other domain see the
first effect of the reset (its request or answer falling) through its
synchronizer, and the handshake lets a transfer in flight finish unwinding
while the reset is still held, so the sequence bit has no stale answer to
reject after release. A window fetch that waits for the engine does not
count here, because a request that falls before its answer is abandoned
without one: the register file withdraws a fetch that the engine has not
started, and one that it has started ends within three cycles, so the core's
handshake is free again a few cycles after the request falls. The handshake
bound is derived in section 8, and the next table adds the terms up.

===========================================  ===========  ==============
Quantity                                     ``rst_n``    ``reg_rst_n``
===========================================  ===========  ==============
Two periods of the other clock               10.0 ns      1.36 ns
Longest register handshake (9 ``reg_clk``)   45.0 ns      45.0 ns
Required                                     55.0 ns      46.4 ns
Required, in own cycles                      82 ``clk``   10 ``reg_clk``
Specified minimum                            128 ``clk``  16 ``reg_clk``
Specified minimum in time                    86.8 ns      80.0 ns
Margin                                       31.8 ns      33.6 ns
===========================================  ===========  ==============

The core reset also covers its own path, which is 3 cycles to the
synchronizer output, 2 more to the lane's internal reset and 1 to clear the
pipeline, well inside 128 cycles. Shorter pulses are not supported.

7.4 Clearing after reset
------------------------

Let cycle r be the first cycle in which a lane's ``rst_n`` port is 1. The
lane's internal reset ends after edge r + 1. In cycles r + 1 to r + 256 the
lane writes zeros to rows 0 to 255 of all 24 macros, one row a cycle in
every macro at once, and the stashes are cleared by the reset itself. A key
on the pins in cycle r is not accepted, keys in cycles r + 1 to r + 256 are
answered without a lookup (status 4'b0011), and lookups start with the key in
cycle r + 257. Slots before cycle r + 257 commit no write, and the top never
issues one then, because its own clearing lasts 2,048 cycles.

8 Register port crossing
========================

The register front end runs on ``reg_clk``. It launches a host request by
raising its request level and toggling a sequence bit, and passes
{request level, sequence} to the core through a two-flop synchronizer.
Address, write strobe and write data are held stable in front-end registers
from launch to the next launch, which makes the crossing a qualified one. The
core takes the sequence bit only after it has seen the request level high
for two cycles, serves the request, and answers with {answer level,
sequence} and held answer data, which cross back the same way. The front end
takes an answer only when its sequence matches, raises ``reg_ack`` and drops
its request level, and the core then drops its answer. A new request is
launched only after the previous answer has fallen and while a third
synchronized bit shows the core out of reset.

Every crossing path is bounded by a maximum delay of one core period
(678 ps) without clock latency, and has no hold check. The bound is enough
because a qualified field is launched on the same edge as the level that
qualifies it, and the level needs at least one full period of the receiving
clock to pass the second synchronizer flop.

The handshake bound follows from the synchronizers. The core answers a plain
register access 6 ``clk`` edges after the first edge that sees the request
level (at most 4.7 ns after launch), and a window fetch with the engine idle
four edges later (at most 7.5 ns). The answer then passes two synchronizer
flops and the front end's accept, which takes three ``reg_clk`` edges, or
four when the first flop misses it. ``reg_ack`` therefore rises after edge
A + 3 or A + 4 for a plain access and A + 4 or A + 5 for a fetch, counted
from the launch edge A. A host that answers in one cycle drops its request
two edges later, and ``reg_ack`` falls on the edge that sees that. The
answer, dropped in the core when the request level fell at the accept, has
cleared the front end's synchronizer by then, so the whole transfer takes at
most 9 ``reg_clk`` cycles, 45 ns. The edge counts are given in the Interface
Specification, section 3.2.

9 Scan and clock gating
=======================

Every flip-flop is a scan flop. No flop has an asynchronous reset, because
the ASAP7 scan flop has none. Each lane has eight chains, with ``scan_in``
on its west edge and ``scan_out`` on its east edge. The top has eight chains
of its own, numbered 32 to 39, and chain 39 holds every ``reg_clk`` flop and
no other. Top chains 8n to 8n + 7 are lane n's chains 0 to 7. The ASAP7 scan
flop has only an inverted output, so each flop inverts the shifted bit and a
chain of odd length returns its input inverted. The scan shift simulation
checks every chain of the final netlist with that polarity. Chains are
stitched by location after the first global placement. The RTL drives the
lanes' ``scan_out`` and the top's ``scan_out[39:32]`` with 0 until then.

Clock gates are ICG cells behind the ``msl_clock_gate`` wrapper, with their
test enable on ``scan_en``. Pipeline data registers are gated by their stage
valid, and stashes and holding registers by their write enable. Valid flops,
R1 and the north pin registers are never gated. The R9 output registers stay
open for one cycle after the last result, so that they load zeros when the
valid falls.
Macro clocks are never gated either, because an ICGx1 cannot drive a macro
clock pin within its slew limit (about 350 ps of slew at SS into 30 fF).

10 Floorplan
============

10.1 Die
--------

The outline is a rectangle. From north to south it holds the top band and
the four lanes, with a 12 um channel below the band and between neighbouring
lanes. Strips of 16 um on the west and east edges hold the top's port
buffers and the ``key_slot`` fan-out, with a tap in every row placed by the
floorplan script, because the tap step leaves rows under 14 um beside a
macro without one. The regions are listed in the next table, from north to
south.

================  ==============  ====================================================
Region            Size (um)       Contents
================  ==============  ====================================================
Top band          310 x 175       9 macros, engine, register front end
Channel           310 x 12        clock buffers, bus repeaters, distribution registers
Lane 0 to lane 3  277 x 184 each  24 macros, about 62,000 cells each
Channels (3)      310 x 12 each   between lanes
South margin      310 x 1
Die               310 x 960       175 + 4 x 12 + 4 x 184 + 1 = 960
================  ==============  ====================================================

The die is 16 + 277.7 + 16 = 310 um wide, and the lane size is derived in
section 10.2. Each lane sits directly east of the
west strip, so its west pins face the top's key pins for that lane across
16 um, and its east pins face the result pins likewise. The top
floorplan built around the lane of section 10.2 is 271.08 x 962.55 um with
11.89 um channels on the routing grid.

10.2 Lane size
--------------

A lane is sized for 63% utilization, counted as synthesized cell area plus
macro area over core area. Its height is set by two fold macros stacked, and
its width by the utilization, but never below what the macro regions and the
least strips take. The derivation in the next table uses the specification's
estimate of 62,000 cells at a planned average of 0.152 um2 per cell.

========================  ==============================  ==========
Quantity                  Arithmetic                      Value
========================  ==============================  ==========
Fold macros               8 x 16.72 x 84                  11,236 um2
Cuckoo macros             16 x 16.72 x 42                 11,236 um2
Macro area                                                22,472 um2
Cell area (planned)       62,000 x 0.152                  9,424 um2
Core area at 63%          (22,472 + 9,424) / 0.63         50,629 um2
Core height               678 rows of 0.27 um             183.06 um
Core width at 63%         50,629 / 183.06                 276.6 um
Least width               2 x 106.88 + 20 + 16 + 14       263.76 um
Lane (die)                core + 2 x 0.54 um margin       277.7 x 184.14 um
========================  ==============================  ==========

Each macro region is two facing pairs of 16.72 um macros around a pin
channel, 106.88 um in all with the planned 20 um channel (94.88 um with the
14 um channel that the built lane uses). The columns of the lane are given in the next
table, west to east. The spare is the core width less the 263.76 um least
width, 12.8 um at the planned size.

=============  ======================  ==========================================================
Column         Width (um)              Contents
=============  ======================  ==========================================================
West strip     20 + 45% of the spare   R1, fold hashes, fold stashes and their compares
Fold region    106.88                  way 0 bank 0 (MY) and bank 1 (R0), way 1 bank 0 (MY) and
                                       bank 1 (R0), each pair around its pin channel
Middle strip   16 + 40% of the spare   R4, cuckoo hashes, cuckoo stash and its compare
Cuckoo region  106.88                  way 0 (MY) and way 1 (R0), way 2 (MY) and way 3 (R0)
East strip     14 + 15% of the spare   R8, R9
=============  ======================  ==========================================================

The macro pins lie on one long edge, so a pair in MY and R0 faces its pins
into the channel between them, where the compares, the address and key
copies and the hold buffers of the macro inputs sit. In the fold region the
source table fills the north row and the group table the south row. Each
cuckoo way is one column of four 42 um banks, bank 0 at the north. The
macros start 28 rows (7.56 um) above the core's south edge and leave 7.5 um
at the north for the north pin registers. Every strip is at least 14 um
wide, so the tap step serves its rows. The cuckoo pin channels are held below
55% local density for R6. The layout flow also keeps R6's reserve: while
the clock tree stage and the routing stage repair setup, R6's 82 capturing
registers carry the reserve and 10 ps more as clock uncertainty, so that
repair sizes and buffers their paths for 130 ps of slack and not for zero.
The reserve is released before each stage reports. Without it, repair left
the key copy of each way driving the compares of its four banks through
weak inverters, and R6 kept 49.8 ps (run 19); with it R6 kept 177.9 ps
(run 20), and 142.5 ps once the cuckoo macros came back to their aim of
-60 ps (run 21, section 11). The write bus's pin registers keep 4 ps the
same way, since sign-off read their paths 1.2 ps worse than the layout
tool and missed by 0.9 ps in run 21's first trial. The key pins keep none,
because a setup reserve there grew their hold padding.

The first floorplan, from the first synthesis (21,606 cells), shows that the
cell estimate is far above what the lane needs. With 3,994 um2 of cells the
least width binds, the core is 263.79 x 183.06 um, the lane 264.87 x
184.14 um, and the utilization 54.8%. The specification's starting
utilization of 63% is therefore not reached while the macro columns and the
least strips set the width. This is an open point of the floorplan.

S was then set to 20, the legal value nearest the estimate (25,124 cells at
S = 20, 21,606 at 16 and 10,517 at 4, from synthesis at SS). With 4,828 um2
of cells and 20 um pin channels the lane was 266.92 x 184.14 um at 56.1%.
The lane is therefore built with 14 um pin channels and least strips of 18,
14 and 12 um (least width 235.7 um), so that the utilization sets the width:
the core is 236.74 x 183.06 um, the lane 237.82 x 184.14 um, and the
starting utilization 63.0%. The narrower channels routed with no router
violation and no overflow (runs/r07).

The lane's pins per edge are counted in the next table. Edge pins use M4 on
the west and east edges and M5 on the north edge.

=====  ===============================================  ====  =========  ==========
Edge   Ports                                            Pins  Span (um)  Mean pitch
=====  ===============================================  ====  =========  ==========
West   ``key_*`` (277), ``key_slot``, ``scan_in[7:0]``  286   184        0.64 um
East   ``res_*`` (30), ``scan_out[7:0]``                38    184        4.8 um
North  ``wr_fold_*`` (141) over the fold region         141   106.9      0.76 um
North  ``wr_cuckoo_*`` (78) over the cuckoo region      78    106.9      1.4 um
North  ``clk`` (centre), ``rst_n``, ``scan_en``         3     24         8 um
=====  ===============================================  ====  =========  ==========

The densest edge uses one pin in 13 M4 tracks (0.048 um pitch). The scan
pins sit at the middle of their chain's eighth of the height, chain 0 at
the north.

10.3 Top band
-------------

The top band holds the shadows as two facing pairs of stacked
``fakeram7_256x256`` macros, the count macro and the engine. From west to
east, inside the 16 um strips, it holds the fold pair (the source shadows in
MY, way 0 over way 1, facing the group shadows in R0), the engine, the
cuckoo pair (ways 0 over 1 in MY, facing ways 2 over 3 in R0) and the count
macro at the east end. The engine takes two thirds of the width that the
macros leave, and the rest lies west of the count macro. The fold pair thus
sits above the lanes' fold regions and the cuckoo pair above their cuckoo
regions. The register front end sits under the north pins, and the
write-bus registers and the per-lane reset distribution registers sit at the
south edge of the band, directly above the lanes' bus pins. Counted over the
band alone, 25,731 um2 of macros and about 28,000 cells (4,256 um2 at the
planned average) give 55% of 310 x 175 um.

10.4 Top pins
-------------

Every key group faces its lane, so the top's key and result wiring is one
buffer long. The top's pins per edge are counted in the next table.

=====  ================================================================  =======
Edge   Ports                                                             Pins
=====  ================================================================  =======
West   per lane n, facing it: ``key{n}_*`` (277), ``scan_in[8n+7:8n]``   4 x 285
West   middle of the stack (channel between lanes 1 and 2): ``clk``,     4
       ``rst_n``, ``key_slot``, ``scan_en``
West   facing the band: ``scan_in[39:32]``                               8
East   per lane n, facing it: ``res{n}_*`` (30), ``scan_out[8n+7:8n]``   4 x 38
East   facing the band: ``scan_out[39:32]``                              8
North  over the engine: ``reg_clk``, ``reg_rst_n``, ``reg_req``,         81
       ``reg_we``, ``reg_addr[11:0]``, ``reg_wdata[31:0]``,
       ``reg_ack``, ``reg_rdata[31:0]``
=====  ================================================================  =======

The west edge thus carries 1,152 pins and the east edge 160.

11 Clocking
===========

The top's ``clk`` pin is on the west edge in the channel between lanes 1
and 2. The top's own registers and macros get a tree of their own from
that pin. Each lane's ``clk`` pin is fed by a trunk of its own from a buffer
at the port, up or down the west strip and east along the channel north of
the lane, with a BUFx16f every 120 um, and delay buffers at the lane pin aim
the lane's registers at the top's mean arrival. The trunks are matched: the
farthest lane's trunk (515 um) sets the length of all four, and a shorter
one first zigzags along the channel east of its pin, its buffers at
alternate ends so that each hop is a wire of about 100 um. Cells slow down
more than wires from FF to SS, so a near lane that made up its delay with
delay cells came 18.5 ps before the farthest lane at FF while the two were
aligned at SS, and its result ports needed that much more hold padding
(runs/r17). The aim is the top's mean
register arrival less the lane's mean register insertion, which the lane's
timing views carry. Where the farthest lane cannot be that early, the top's
tree is delayed at its root. The pins are aimed again after global routing,
and once more on the extracted routes of the finish stage, where a pin more
than half a delay buffer early gains buffers and one as late loses the
delay buffers next to it (runs/r15); what is left, less than half a delay
buffer, is trimmed to 2.5 ps by the threshold flavor of the buffers ahead
of the pin. A late lane leaves the flat design's
mean arrival, which the lanes' registers dominate, later than the top's
own, and flat timing then reads the keys into the lanes later than the top
does.
The top's shadow and count macros are aimed the same way after global
routing, with delay buffers at the pin where they come early. On the
extracted routes of the finish stage a macro pin more than half a delay
buffer late loses the delay buffers next to it: in the first trials of run
20 the count macro took eight delay buffers at global route and came out
90 ps after the mean at SS against an aim of +20 ps.
Balancing the lane pins inside the top's tree, with the lanes' insertion
from their timing models, gave a tree of 24 levels and about 880 ps
(runs/r08).
The tree builder leaves a lone register far from the others on a chain of
buffers of its own: in run 21 the reset distribution registers in the lane
channels came 22 to 30 ps before the top's mean, and u_reset.lane3_rst_n
35.5 ps before the flat design's mean at FF (runs/r19). On the extracted
routes of the finish stage, a top register more than 15 ps from the mean
at SS or FF takes slower or faster threshold flavors of the buffers that
clock it alone, which need no wiring and move no other register, until
the worse corner is as near the mean as they allow (runs/r20).

Each lane builds its own tree from its north pin. In both levels the SRAM
clock pins are taken off the tree builder's macro tree and hung on the
register tree, each at a set time against the mean register arrival, so
that a macro arrives with the flops or early or late on purpose. The aims
are given in the next table.

=====================  =====  ======  ==============================================
Macros                 Level  Aim     Reason
=====================  =====  ======  ==============================================
``fakeram_256x128``    lane   0 ps    The fold address (R2) and the fold read (R3)
                                      both fit on the registers' edge
``fakeram_256x64``     lane   -60 ps  R6, the tightest stage, gains what the short
                                      R5 spares (runs/r03)
Cuckoo shadows, count  top    +20 ps  Their read paths spare 190 to 260 ps, while
                                      the 50 ps input hold of a macro limits how
                                      late they can be (runs/r08)
Fold shadows           top    +10 ps  As above, with less read time to spare
=====================  =====  ======  ==============================================

Each macro is fed from the ungated tree buffer whose arrival, with a buffer
and the wire to the macro, comes nearest its aim. An early aim takes a tap
high in the tree and far from the macro. In the lane a BUFx12f at the tap
drives the wire and a second BUFx12f beside the clock pin drives the pin,
so that the long wire carries no macro load. The placement estimate prices
clock wire at about twice its routed delay, so after global routing each
macro pin is brought to its aim again with delay buffers, which in the lane
go ahead of the pin buffer. In run 20, with the lane's macros on the tap's
buffer alone, routed cuckoo macros came out up to 146 ps early, with up to
164 ps of slew at the pin (runs/r19). No macro clock is gated. The
``reg_clk`` tree is local to the register front end under the north pins.
In mode ``shift`` both clocks run at 10 ns.

Every register lies within 5% of the period (33.9 ps) of the mean register
arrival, the port skew limit of sign-off for ASAP7, and every SRAM clock pin
within the same bound of its aim. The clock-pin slew at registers, clock
gates, macros and the lanes' clock pins is at most 60 ps at the typical
corner. Skew and insertion delay are measured on the final layouts by the
project's own script at SS and FF in mode ``func``, and clock-pin slew at
TT. Behind a clock gate whose test enable is held at 1 the timer passes no
edge, so mode ``shift`` has no arrivals to measure.

12 Power grid
=============

A lane uses M1 to M6. Its cell rails on M1 are doubled by M2 followpins at
0.54 um pitch, M5 straps run north to south and connect to the macros' M4
power pins, and M6 straps run east to west at a planned pitch of 5.4 um
(20 rows). The M6 straps are the lane's supply pins. The top's own cell
area (band, channels and strips) has the same M1, M2, M5 and M6 grid. The
top adds M7 straps north to south, at a pitch of 14 um or less over the
lanes (10.8 um in the grid script), M8 straps east to west and M9 straps
north to south. M7 joins every lane M6 pin where it crosses it, about 25
times along each pin. The top is fed from an assumed bump array on M9, given
to sign-off as its power sources.

The specification's static IR limit of 3% per rail is shared as 0.8% inside
a lane and 2.2% in the top's grid, because the drops add. The lane's own
analysis is fed at the points where the top's M7 straps cross its M6 pins,
so that its share includes the drop along M6. The macro powers set for the
IR analysis are those of the specification, and the next table adds them
up.

====================  ==  ========  ========  ========
Macro                 mW  Per lane  Top band  Instance
====================  ==  ========  ========  ========
``fakeram_256x128``   8   8 (64)              256 mW
``fakeram_256x64``    5   16 (80)             320 mW
``fakeram7_256x256``  14            8 (112)   112 mW
``fakeram7_2048x39``  6             1 (6)     6 mW
Total                     144 mW    118 mW    694 mW
====================  ==  ========  ========  ========

A lane thus carries 144 mW of macro power on 0.0506 mm2. At the 0.7 V
typical supply the shares are 5.6 mV in a lane and 15.4 mV in the top. An
estimate with crossings 30 um apart gave about 5 mV of M6 drop over a fold
macro. The drop along a uniformly loaded strap fed at both ends grows with
the square of the feed spacing, so at 14 um it falls to about 1.1 mV
(0.65 mV at 10.8 um), which leaves the rest of the lane's 5.6 mV to M1 to
M5. These are estimates. Cell power comes from the
workload run's activity and is not yet measured.

13 Timing budgets
=================

13.1 Clocks and corners
-----------------------

The clocks of each mode are given in the next table. Setup is checked at SS
and hold at SS and FF, with extracted parasitics and 5% OCV on cells and
nets. Macros, which have only a typical view, carry a 10% derate.

=====  ===========  ======  =========================  ===================
Mode   Clock        Period  Uncertainty (setup, hold)  Note
=====  ===========  ======  =========================  ===================
func   ``clk``      678 ps  20 ps, 8 ps
func   ``reg_clk``  5 ns    20 ps, 8 ps                asynchronous to clk
shift  both         10 ns   20 ps, 8 ps                ``scan_en`` = 1
=====  ===========  ======  =========================  ===================

13.2 Reference of the port budgets
----------------------------------

Every port budget, at both levels, counts from the mean clock arrival at the
registers on the port paths, which is the convention of the sign-off
command. The insertion delay of the clock tree is therefore not part of any
budget. The chip must align its clock to that arrival, so that the parser's
launching registers and the replication engine's capturing registers see the
same edge as the block's port registers. This is an integration requirement,
and it stays an open point until the chip's clock plan confirms it. The
insertion delay from the ``clk`` pin to that mean arrival is delivered in the
timing views.

13.3 Port budgets
-----------------

The top's port budgets are the specification's and are given in the next
table. Minimum delays count from the same reference.

==========================  ===========  ==========  ========  ==============================
Ports                       Clock        Max         Min       Note
==========================  ===========  ==========  ========  ==============================
``key{n}_*``, ``key_slot``  ``clk``      250 ps in   0 ps in   from the parser
``res{n}_*``                ``clk``      300 ps out  0 ps out  to the replication engine
``reg_*``                   ``reg_clk``  2.5 ns      0 ns      each way
``rst_n``, ``reg_rst_n``    none         678 ps      none      to the first synchronizer flop
All, mode ``shift``         both         3 ns        0 ns      each way
==========================  ===========  ==========  ========  ==============================

Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and outputs load 10 fF. The
lane's budgets are the project's and hold in all four placements. They are
given in the next table with their derivation.

==========================  ==========  ========  ====================================================
Lane ports                  Max         Min       Derivation
==========================  ==========  ========  ====================================================
``key_*`` but ``key_slot``  320 ps in   0 ps in   250 ps outside + 70 ps for the top's port buffer
``key_slot``                450 ps in   0 ps in   250 ps outside + 200 ps of fan-out over up to 300 um
``wr_*``, ``rst_n``         450 ps in   0 ps in   top register at the band's south edge, about 600 um
                                                  to lane 3 with repeaters in the channels
``res_*``                   370 ps out  0 ps out  300 ps outside + 70 ps for the top's port buffer
All, mode ``shift``         3.3 ns      0 ns      each way: 3 ns outside + 300 ps for the top's port
                                                  buffers, hold chains and the ``key_slot`` fan-out
==========================  ==========  ========  ====================================================

13.4 Stage arithmetic
---------------------

A stage fits when its budget, 5% OCV on it, the 20 ps uncertainty and the
capture setup fit in 678 ps. Capture setup is 50 ps at a macro and 25 ps at
a scan flop, taken from the SS library for 20 to 40 ps slews, except at R6,
whose LVT capture flops give 23 ps with slews near 20 ps. The sums are given
in the next table.

====================  =======  ======  ===  =====  ===  ==========
Path                  Outside  Budget  OCV  Setup  Sum  Left
====================  =======  ======  ===  =====  ===  ==========
Key pins to R1        320      298     15   25     678  0
``key_slot`` to R1    450      170     9    25     674  4
``wr_*``, ``rst_n``   450      170     9    25     674  4
R2, R5 (into macros)           520     26   50     616  62
R3                             500     25   25     570  108
R4, R8                         400     20   25     465  213
R6                             490     25   23     558  120 (kept)
R7                             450     23   25     518  160
R9 to ``res_*``       370      270     14          674  4
====================  =======  ======  ===  =====  ===  ==========

Every sum includes the 20 ps uncertainty. R6 keeps its 120 ps only while its
capture setup stays at or below 23.5 ps, so its capture flops are LVT and
are driven by strong gates. The result chain is R9 (270 ps plus 14 ps OCV),
the top's port buffer (70 ps), the output delay (300 ps) and the
uncertainty (20 ps), 674 ps in all. R9's budget is counted from its own
clock pin, and a 300 ps R9 would exceed the period by 27 ps.

On the key inputs, a key may change at 0 ps after the reference while R1
captures within the port skew limit of it. The key paths therefore need a
minimum delay of at least the hold time, the 8 ps hold uncertainty and that
skew, which the port buffers and, where needed, hold buffers give at FF.
The finish stage takes out hold buffers on the key and scan chains that the
extracted fast corner can spare with 10 ps beyond the hold margin, before
the last route, and again after the routed repair, whose hold padding they
are, on the result and lane scan output chains as well, down to 10 ps of
fast-corner hold slack. The top's share of each lane budget is 70 ps at SS
(300 ps in mode ``shift``), and the port chains must keep their hold, for
which the fast corner wants 20 to 35 ps of delay on many of them: a chain
slower than 45 ps at SS then takes, one change at a time, the faster
threshold flavor or the four-fold size of a buffer, whichever gains the
most at SS for each ps of fast-corner hold that it spends, while the hold
slack keeps a guard: 7 ps on the chains into the lanes and 10 ps on those
out of them (10 ps on both until run 19, runs/r17). The lane of run 20 left
some key chains with 4 to 11 ps of fast-corner hold and no hold buffer, so
that no change kept a 10 ps guard, and lane 0 missed its input budget by
0.8 to 1.3 ps. A key chain still slower than 55 ps may therefore spend its
hold down to a guard of 5 ps: in run 21 lane 0's ``key_tag[5]`` kept 6.6
ps of hold and missed its budget by 4.7 ps, and with that guard it passes
by 2.9 ps. The top's timing counts the lane's hold from its model,
which flat timing reads 10 to 15 ps easier at the key pins and about 6 ps
harder at the result pins (runs/r18). Flat timing read every key into the lanes
10 to 13 ps later than the top's view of the lanes (runs/r15), so the top's
paths into the lanes are repaired to 15 ps of setup slack, and a key chain
short of it takes the faster threshold flavor of its buffers while its hold
keeps that guard. A chain of hold buffers alone keeps the one that meets its
port, so that no port meets logic directly. Last, a scripted ECO on the
routed top gives named chain buffers their faster flavor or takes out a hold
buffer where flat timing of the finished top reads a chain over its budget
and the sign-off command keeps fast-corner hold to spare: nine flavors and
two removals on run 24's top, after which the sign-off command reads 0.4 ps
of fast-corner hold at ``key0_grp[56]``, whose hold buffer went, and 2.8 to
5.6 ps at the other changed ports (runs/r22). It names the master of each instance and stops the stage on a
layout where one differs.

13.5 Crossings and flat timing
------------------------------

Every path between ``clk`` and ``reg_clk`` is bounded by a maximum delay of
678 ps without clock latency, with no hold check (section 8). The
asynchronous reset inputs are bounded the same way to their first
synchronizer flop. The lane is signed off alone with the budgets above, then
the top with the lane's abstract and timing views, and then the project's
own flat timing script times both levels together with extracted parasitics
in all four placements, at SS and FF.

The top's own scan outputs (chains 32 to 38) are budgeted from the clock's
mean arrival. In the top's timing that reference is a top register, whose
tree the launching register shares, and in flat timing it is a lane
register, which shares only the root. Flat timing therefore read these
ports 14 to 38 ps worse in hold at FF and about 35 ps worse in setup at SS
in the first trials of run 20 (scan_out[35] at -1.1 ps of hold). While the
top's repair runs, these ports carry 45 ps of setup and 35 ps of hold in
hand in their output delays, and the constraints are read again before each
stage reports. The lane's repair likewise holds R6's reserve (section 10.2).

14 Verification
===============

The reference model (Python) implements the hashes, the result rules and
the engine steps of this plan and is the testbench's reference. Two small
models check the register-port handshake with each reset alone in every
phase, and the order of table writes against the lookups in flight. The
self-checking testbench drives all four lanes at full rate with slots and
reports ``FIGURE lookups_per_kcycle`` (3,875 expected at 31 of 32 cycles)
and ``FIGURE latency_cycles`` (9) from the workload run. Sign-off runs per
level with the ``signoff`` command, and the project's own scripts cover the
scan shift simulation, the four-state simulation after reset, flat timing,
clock slew and the floorplan check. The figures in this plan are planned
values, except those named as results of the first floorplan, and the runs
record the measured ones.
