======================================
Antigorite-MSL Interface Specification
======================================

``msl_top`` is one Antigorite-MSL instance as the chip sees it. It takes one
key per clock from each of four ingress pipes, with no backpressure, and
returns the result of every key nine cycles later on the pins facing the same
lane. Its tables are written by an update engine that takes insert and delete
commands through a four-phase register port. Table writes use the empty cycle
that the pipes leave every 32nd cycle, marked by ``key_slot``. The function
behind the ports, the floorplan and the budgets are given in the Antigorite-MSL
Design Plan.

1 Ports of msl_top
==================

The ports of ``msl_top`` are listed in the next table, where n is 0 to 3 and
pipe n is served by lane ``u_lane<n>``. Keys and results of pipe n face
lane n on the west and east edges. The parameter ``S`` (20 as built, legal
4 to 20) is the only one, and the lanes take it from the top.

=================  ===  =====  ============  ===========================================================
Port               Dir  Width  Edge          Description
=================  ===  =====  ============  ===========================================================
``clk``            in   1      west, middle  Core clock, 678 ps
``rst_n``          in   1      west, middle  Core reset, active low, asynchronous at the pin
``key_slot``       in   1      west, middle  Update slot marker, common to the four pipes
``key{n}_valid``   in   1      west, lane n  Key present
``key{n}_vlan``    in   12     west, lane n  VLAN
``key{n}_src``     in   128    west, lane n  IPv6 source
``key{n}_grp``     in   128    west, lane n  IPv6 group
``key{n}_tag``     in   8      west, lane n  Tag, returned with the result
``res{n}_valid``   out  1      east, lane n  Result present
``res{n}_tag``     out  8      east, lane n  Tag of the key
``res{n}_hit``     out  1      east, lane n  Hit
``res{n}_index``   out  16     east, lane n  Replication-list index, 0 without a hit
``res{n}_status``  out  4      east, lane n  Status bits (section 2.2)
``reg_clk``        in   1      north         Register port clock, 5 ns, asynchronous to clk
``reg_rst_n``      in   1      north         Register port reset, active low, asynchronous at the pin
``reg_req``        in   1      north         Request
``reg_we``         in   1      north         Write strobe, 1 for a write and 0 for a read
``reg_addr``       in   12     north         Word address
``reg_wdata``      in   32     north         Write data
``reg_ack``        out  1      north         Acknowledge
``reg_rdata``      out  32     north         Read data, held from one acknowledge to the next
``scan_en``        in   1      west, middle  Scan shift enable, 0 in functional mode
``scan_in``        in   40     west          Scan chain inputs, chains 8n to 8n+7 in lane n, 32 to 39 in
                                             the top
``scan_out``       out  40     east          Scan chain outputs, numbered as scan_in
=================  ===  =====  ============  ===========================================================

The port budgets count from the mean clock arrival at the registers on the
port paths, and the chip aligns its clock to that arrival. They are given in
the next table.

==========================  ===========  =================  =================  ==============================================
Ports                       Clock        Input              Output             Note
==========================  ===========  =================  =================  ==============================================
``key{n}_*``, ``key_slot``  ``clk``      max 250 ps, min 0                     Keys may change right after the reference edge
``res{n}_*``                ``clk``                         max 300 ps, min 0  Results stay valid until the reference edge
``reg_*``                   ``reg_clk``  max 2.5 ns, min 0  max 2.5 ns, min 0  All register port signals
``rst_n``, ``reg_rst_n``    none         asynchronous                          Two-flop synchronizer inside
all, mode ``shift``         both         max 3 ns           max 3 ns           Both clocks at 10 ns, scan_en = 1
==========================  ===========  =================  =================  ==============================================

2 Lookups
=========

2.1 Keys and results
--------------------

A key is sampled at the rising ``clk`` edge that ends its cycle, cycle 0.
Every key with ``key{n}_valid`` = 1 produces exactly one result on the east
pins of the same pipe in cycle 9, with ``res{n}_valid`` = 1 and
``res{n}_tag`` equal to the key's tag. The latency is exactly nine cycles in
every case, including keys that arrive with ``key_slot``, so results leave in
the order of their keys. When ``key{n}_valid`` = 0 in cycle 0,
``res{n}_valid`` and every other result output of that pipe are 0 in
cycle 9. The only exceptions are the keys around a core reset (section 6.1).

There is no backpressure. The four pipes are independent, and the same key
on two pipes in one cycle gives the same result on both. Throughput is four
lookups per clock in 31 of every 32 cycles when the pipes leave every 32nd
cycle for ``key_slot``, which is 3,875 results per 1,000 cycles.

2.2 Status bits
---------------

The status bits are defined in the next table.

===  =============  ======================================================================
Bit  Name           Meaning
===  =============  ======================================================================
0    source missed  The source is in neither its four candidate slots nor the source stash
1    group missed   The group is in neither its four candidate slots nor the group stash
2    slot           The key arrived with key_slot and was not looked up
3    reserved       Reads 0. The later parity change reports a bad cuckoo entry here
                    (section 2.5)
===  =============  ======================================================================

2.3 Result rules
----------------

The result of a key with ``key{n}_valid`` = 1 is given by the first rule in
the next table that applies.

====  ==================================================  =========  =========  ====================================
Rule  Condition                                           hit        index      status
====  ==================================================  =========  =========  ====================================
1     ``key_slot`` = 1 in the key's cycle                 0          0          4'b0100
2     Lane clearing its tables after reset (section 6.1)  0          0          4'b0011
3     Otherwise                                           see below  see below  {2'b00, group missed, source missed}
====  ==================================================  =========  =========  ====================================

Under rule 3 an all-zero source or group always misses, because zero marks an
empty fold entry. ``hit`` is 1 when the source and the group are both found
and a cuckoo entry with valid bit 1 and key {vlan, source ID, group ID} is
found, either at the key's candidate index in one of the four ways or in the
cuckoo stash. ``index`` is then bits 27:12 of that entry, and otherwise 0. A
fold miss forces ``hit`` = 0 and ``index`` = 0. The IDs, the hashes and the
entry format are given in the Design Plan, sections 2 and 3.

2.4 Visibility of table writes
------------------------------

Each table write of the engine is committed in all four lanes in the slot
that carries it, at edge 2 after the slot for a fold write and at edge 5 for
a cuckoo write. A key on the pins before the slot cycle sees none of the
slot's writes, and a key after it sees all of them, whichever table they
touch. During a command the following holds for keys on every pipe:

* A stored key that the command does not insert or delete hits with its own
  index in every cycle, also while the command moves it to another way.
* An inserted key hits from the cycle after the slot of its own cuckoo write.
  A new source or group is found from the cycle after the slot of its fold
  write, which comes earlier.
* A rewritten key (code 1) returns its old index before the slot of the
  rewrite and the new one after it.
* A deleted key misses from the cycle after the slot of its cuckoo write. Its
  source or group is reported as missed from the cycle after the slot of the
  fold delete, if its count fell to zero.
* An ID is never given to a new address while a key that read the old
  address is still in a lane.

2.5 Parity change
-----------------

The frozen design reads status bit 3 as 0. A later change, delivered as an
ECO, will make each lane check the parity bit of the cuckoo entries that it
reads and report a bad entry as a miss in bit 3. Its exact rule will be
given with the change. Ports, latency and every other rule stay as they
are.

3 Register port
===============

3.1 Protocol
------------

The register port is a four-phase request and acknowledge interface in the
``reg_clk`` domain. Every signal is launched and sampled on the rising edge
of ``reg_clk``. A transfer has four phases:

1. The host drives ``reg_addr``, ``reg_we`` and ``reg_wdata`` and raises
   ``reg_req``. It keeps all four stable until it sees ``reg_ack`` = 1.
2. The block raises ``reg_ack``. For a read, ``reg_rdata`` holds the
   register's value while ``reg_ack`` is 1, and for a write it holds 0. A
   write has taken effect when ``reg_ack`` rises, so any later request sees
   it.
3. The host drops ``reg_req``.
4. The block drops ``reg_ack`` on the edge that samples ``reg_req`` = 0. The
   host may raise the next request once it has seen ``reg_ack`` = 0.

``reg_rdata`` keeps the value of the last acknowledge until the next one and
is 0 after ``reg_rst_n``. Dropping ``reg_req`` or changing the request fields
before ``reg_ack`` rises is a protocol error with no defined outcome. No
request is launched while the core is in reset, and none is acknowledged
while the register port is in reset (section 6).

3.2 Timing
----------

The block answers within the edge counts in the next table. Edge A is the
edge that launches a transfer, which is the first ``reg_clk`` edge that
samples ``reg_req`` = 1 while the front end is idle, the previous answer has
fallen and the core is out of reset. Edge D is the first edge that samples
``reg_req`` = 0 after ``reg_ack`` rose. "After edge A + 3" means that the
output changes on that edge and is valid from there on.

==================================  ==================================================  ================  ==========================================
Event                               Earliest                                            Latest            Note
==================================  ==================================================  ================  ==========================================
``reg_ack`` rises, plain register   after edge A + 3                                    after edge A + 4  Every access but a WIN_INDEX write
``reg_ack`` rises, WIN_INDEX write  after edge A + 4                                    after edge A + 5  With the engine idle or waiting for a slot
                                                                                                          (section 4.5)
``reg_ack`` falls                   after edge D                                        after edge D
Next transfer launched              first edge sampling reg_req = 1 after reg_ack fell  one edge later    Only for a request sampled by edge D + 3
==================================  ==================================================  ================  ==========================================

The spread of one edge comes from the synchronizers between ``reg_clk`` and
``clk``. With a host that answers each phase in one cycle, a transfer is
complete, with its answer cleared in both domains, 9 ``reg_clk`` cycles
(45 ns) after edge A. A request raised while the core is in reset waits and
is launched after the core leaves reset. The registers are served normally
while the tables clear after reset, but a window fetch waits then
(section 4.5).

4 Register map
==============

4.1 Map
-------

The registers are listed in the next table by word address. Every access to
an address not listed is acknowledged, reads 0 and ignores writes. A write to
a read-only register is ignored, and a read of the write-only COMMAND returns
0. Every register takes its reset value on ``rst_n`` and keeps its value
through ``reg_rst_n``.

==============  ==============  =======  ============  =================================================
Address         Name            Access   Reset         Content
==============  ==============  =======  ============  =================================================
0x000           ID              RO       32'h4D534C01  Block identification
0x001           STATUS          RO, W1C  see 4.2       Engine state, refusal flag, last result code, S
0x002           COMMAND         WO       0             Opcode. A write starts a command
0x003           ARG_VLAN        RW       0             VLAN of the command, bits 11:0
0x004           ARG_INDEX       RW       0             Replication-list index, bits 15:0
0x005           ARG_FLAGS       RW       0             Filter flags, bits 11:0
0x008 to 0x00B  ARG_SRC0 to 3   RW       0             Source bits 31:0, 63:32, 95:64, 127:96
0x00C to 0x00F  ARG_GRP0 to 3   RW       0             Group bits, in the same order
0x010           RESULT          RO       0             Code and IDs of the last command
0x011           RESULT_LOC      RO       0             Place of the key of the last command
0x020           WIN_INDEX       RW       0             Window space and entry. A write fetches the entry
0x028 to 0x02B  WIN_DATA0 to 3  RO       0             Fetched entry bits 31:0, 63:32, 95:64, 127:96
==============  ==============  =======  ============  =================================================

Bits of a register that are not named below read 0 and ignore writes. ARG
registers read back the named bits that were written.

4.2 STATUS
----------

The STATUS fields are given in the next table. After ``rst_n`` STATUS reads
busy 1, ready 0, refused 0, code 0 and S.

====  ========  ======  ============================================================
Bits  Field     Access  Meaning
====  ========  ======  ============================================================
0     busy      RO      1 while a command runs or the top clears its tables after
                        rst_n
1     ready     RO      1 once the clearing after rst_n is done (2,048 cycles)
2     refused   W1C     Set when COMMAND is written while busy is 1. Writing 1
                        clears it, writing 0 has no effect
3     reserved  RO      0
7:4   code      RO      Result code of the last command, the same as RESULT bits 3:0
15:8  S         RO      The size parameter S
====  ========  ======  ============================================================

4.3 COMMAND
-----------

A write to COMMAND starts a command with opcode ``reg_wdata[1:0]`` if busy
is 0, and otherwise only sets refused. Opcode 1 is insert and 2 is delete.
Opcodes 0 and 3 complete at once with code 7. Bits 31:2 are ignored.

4.4 RESULT and RESULT_LOC
-------------------------

RESULT and RESULT_LOC are written when a command completes, in the same cycle
in which busy falls and STATUS.code changes. Their fields are given in the
next table.

==========  =====  =========  =================================================================
Register    Bits   Field      Meaning
==========  =====  =========  =================================================================
RESULT      3:0    code       Result code (section 5.2)
RESULT      14:4   source ID  ID of the source for codes 0, 1 and 2, else 0
RESULT      25:15  group ID   ID of the group for codes 0, 1 and 2, else 0
RESULT_LOC  9:0    entry      Cuckoo entry index {bank, row}, or the stash entry when bit 12 is
                              1
RESULT_LOC  11:10  way        Cuckoo way, 0 when bit 12 is 1
RESULT_LOC  12     stash      1 when the key is in the cuckoo stash
==========  =====  =========  =================================================================

RESULT_LOC gives where the key was stored (code 0), found (code 1) or deleted
(code 2), and is 0 for every other code.

4.5 Window
----------

A write to WIN_INDEX sets the space in bits 18:16 and the entry in bits 11:0
and fetches that entry into WIN_DATA0 to 3 before it is acknowledged. The
spaces are given in the next table. Data narrower than 128 bits is
right-aligned, and the unused upper bits read 0. An entry beyond the range of
its space, and every entry of space 7, fetches zeros.

=====  =================  ===============================  =========================================================
Space  Content            Entry                            Data
=====  =================  ===============================  =========================================================
0      Source fold table  ID 0 to 1023 = {way, bank, row}  128-bit address, 0 when empty
1      Group fold table   ID 0 to 1023                     128-bit address, 0 when empty
2      Cuckoo table       {way[1:0], index[9:0]}           64-bit entry
3      Counts             ID 0 to 2047                     39 bits: 12:0 source count, 25:13 group count, 38:26 zero
4      Source fold stash  i < S                            128-bit address, 0 when empty
5      Group fold stash   i < S                            128-bit address, 0 when empty
6      Cuckoo stash       i < 2S                           64-bit entry, valid bit 62
=====  =================  ===============================  =========================================================

The window reads the top's shadows, counts and stash copies, not the lanes.
When busy is 0 they equal every lane's tables. A fetch uses the engine's
shadow ports, so it starts only while the engine is idle or waits for a slot
with a write on the bus. While the engine plans a command (at most 1,400
cycles) or clears its tables after reset (2,048 cycles), the fetch waits,
and its acknowledge comes later than section 3.2 gives. While a command
writes, from its first write to its end, the engine leaves its wait for a
slot for at most 8 cycles at a time, to load the next write or a move or to
finish after the last slot. A fetch then starts within 8 cycles, and its
acknowledge may come up to 2 edges later than section 3.2 gives. During a
command a fetch returns the shadow as it stands then. The engine writes a
shadow when it puts the matching write on the bus, before that write's slot,
so the window may lead the lanes by one write and may show an intermediate
state of the command (section 8). A fetch that waited for the clearing
returns the cleared entry, which is zero.

5 Commands
==========

5.1 Running a command
---------------------

The host writes the ARG registers and then COMMAND. The engine copies the
arguments when it accepts the command, so the ARG registers may be written
again while the command runs and only affect the next one. busy reads 1 from
the acknowledge of the COMMAND write until the command completes, which for
code 7 may be before the host's next read. The host polls STATUS until busy
is 0 and then reads RESULT and, where it applies, RESULT_LOC. A refused command changes nothing but the refused flag, so a host
that may write COMMAND while busy checks refused.

Planning a command takes at most 1,400 cycles at S = 20, most of it in the
cuckoo path search. An insert then makes at most seven table writes (two fold
entries and five cuckoo writes) and a delete at most three, one per slot.
With a slot every 32nd cycle a command completes within 1,700 cycles. Without
slots the writes wait and busy stays 1. busy falls 14 cycles after the slot
of the last write, which has then been committed in every lane for nine
cycles, so every key on the pins after the cycle in which busy falls sees the
whole command. The step order, the allocation order and the cuckoo search
are given in the Design Plan, section 5.

5.2 Result codes
----------------

The result codes are given in the next table. A command that ends with a code
other than 0, 1 or 2 writes nothing and changes no count.

====  =================  ======================================================================
Code  Name               Meaning
====  =================  ======================================================================
0     inserted           The key was stored, with new fold entries where needed, and both
                         counts rose by 1
1     updated            The key was already stored. Its index and flags were rewritten in
                         place, and the counts are unchanged
2     deleted            The key was removed and both counts fell by 1. An address whose count
                         reached 0 was removed from its fold table
3     not found          Delete of a key that is not stored
4     refused            The source or the group is all zeros
5     fold table full    A new source or group has no free candidate slot and no free stash
                         entry
6     cuckoo table full  No free way, no path of at most four moves and no free cuckoo stash
                         entry
7     bad opcode         The opcode was 0 or 3
8     count overflow     A count would pass 8,191. Ordinary traffic cannot reach this, since at
                         most 4,096 + 2S keys are stored
====  =================  ======================================================================

The checks are made in the order 7, 4, then the search, which gives 1 or 3,
then 5, 6 and 8, and the first that applies gives the code.

6 Resets seen at the ports
==========================

Both resets are active low and asynchronous at the pins, and each is
synchronized by two flops in its own domain. Clocks must run during reset.
``rst_n`` must be low for at least 128 ``clk`` cycles and ``reg_rst_n`` for
at least 16 ``reg_clk`` cycles, alone or together and in any order. Shorter
pulses are not supported. The edge counts of section 3.2 and these minimum
lengths hold with ``clk`` at 678 ps and ``reg_clk`` at 5 ns.

6.1 Core reset
--------------

The next table gives the effect of ``rst_n`` at the top's ports. Cycle j is
the cycle that starts with the first ``clk`` edge at which the synchronizer
samples ``rst_n`` low, which is the first or the second edge after the fall.
Cycle j' is defined alike for the rise.

==================  ================================================================
Cycle               Effect
==================  ================================================================
j - 5 onwards       Keys are dropped, with no result, until keys are accepted again
j + 3 onwards       The engine abandons its command and ignores key_slot. Every
                    register takes its reset value, and the write bus goes idle
up to j + 3         Results are normal. They belong to keys of cycle j - 6 and
                    earlier
j + 4 onwards       res_valid and every result output are 0 until results of
                    accepted keys arrive
up to j' + 2        Keys are not accepted
j' + 2 onwards      The top clears its tables for 2,048 cycles with busy 1 and ready
                    0. COMMAND writes are refused
j' + 3 to j' + 258  Keys are answered under rule 2 (status 4'b0011) without a lookup
j' + 259 onwards    Keys are looked up
==================  ================================================================

The register front end is not reset by ``rst_n``, but it launches no new
transfer until it sees the core out of reset. A transfer launched before the
reset ends in one of two ways, and which one is free. If the core's answer
had reached the front end, the transfer is acknowledged with the data read
before the reset, because the core holds its answer data through reset.
Otherwise the request is served again after the core leaves reset, against
the reset values. A command abandoned by the reset leaves no result, and
RESULT reads 0 afterwards.

6.2 Register port reset
-----------------------

``reg_rst_n`` resets only the register front end. Edge G is the first
``reg_clk`` edge at which the synchronizer samples ``reg_rst_n`` low, and
edge F the first that samples it high. ``reg_ack`` and ``reg_rdata`` are 0
after edge G + 2. ``reg_req`` is ignored at edges G + 2 to F + 1, and a
request launched at G or G + 1 is cut by the reset. Edge F + 2 is the first
that can launch a request, if the core's answer to any earlier request has
fallen. A request raised or held high during the reset is taken there as a
new one.

A transfer cut by ``reg_rst_n`` is lost to the host. A write in it takes
effect if the core had seen the request before the front end dropped it, and
otherwise not, and a read has no effect. A WIN_INDEX write that the core had
seen sets WIN_INDEX, and WIN_DATA holds the fetched entry if the fetch had
started and keeps its value otherwise. The engine, the registers, the
tables and the lookups are not affected, and a running command completes with
its result in RESULT. The sequence bit of the handshake and the minimum reset
lengths make sure that an acknowledge from before a reset of either domain is
never taken for a new request.

7 Lane msl_lane
===============

This section is for integrators of the lane alone. The top instantiates four
lanes and drives them as described here.

7.1 Ports
---------

The ports of ``msl_lane`` are listed in the next table. The lane's only
parameter is ``S``.

===================  ===  =====  ====================  =======================================================
Port                 Dir  Width  Edge                  Description
===================  ===  =====  ====================  =======================================================
``clk``              in   1      north, centre         Core clock
``rst_n``            in   1      north                 Synchronous core reset from a register, active low
``scan_en``          in   1      north                 Scan shift enable, also the clock gates' test enable
``scan_in``          in   8      west                  Scan chain inputs
``scan_out``         out  8      east                  Scan chain outputs (0 in the RTL, chains stitched after
                                                       placement)
``key_valid``        in   1      west                  Key present
``key_vlan``         in   12     west                  VLAN
``key_src``          in   128    west                  IPv6 source
``key_grp``          in   128    west                  IPv6 group
``key_tag``          in   8      west                  Tag, returned with the result
``key_slot``         in   1      west                  Update slot marker
``wr_fold_en``       in   1      north, fold region    Fold write pending
``wr_fold_table``    in   1      north, fold region    0 source table, 1 group table
``wr_fold_id``       in   11     north, fold region    Bit 10 = 0: slot {way = bit 9, bank = bit 8, row = bits
                                                       7:0}. Bit 10 = 1: stash entry bits 4:0, which must be
                                                       below S. Bits 9:5 are not decoded
``wr_fold_data``     in   128    north, fold region    Address to store. All zeros empties the entry
``wr_cuckoo_en``     in   1      north, cuckoo region  Cuckoo write pending
``wr_cuckoo_stash``  in   1      north, cuckoo region  1: write cuckoo stash entry wr_cuckoo_index[5:0], which
                                                       must be below 2S. Bits 9:6 and the way are not decoded
``wr_cuckoo_way``    in   2      north, cuckoo region  Way of the table entry
``wr_cuckoo_index``  in   10     north, cuckoo region  Entry index {bank[1:0], row[7:0]} in that way, or the
                                                       stash entry
``wr_cuckoo_data``   in   64     north, cuckoo region  Whole 64-bit entry, parity included
``res_valid``        out  1      east                  Result present
``res_tag``          out  8      east                  Tag of the key
``res_hit``          out  1      east                  Hit
``res_index``        out  16     east                  Replication-list index, 0 without a hit
``res_status``       out  4      east                  Status bits (section 2.2)
===================  ===  =====  ====================  =======================================================

The lane's port budgets count from the mean clock arrival at its port
registers and hold in all four placements. They are given in the next table.

=================================  =================  =================
Ports                              Input              Output
=================================  =================  =================
``key_*`` but ``key_slot``         max 320 ps, min 0
``key_slot``, ``wr_*``, ``rst_n``  max 450 ps, min 0
``res_*``                                             max 370 ps, min 0
all, mode ``shift``                max 3.3 ns         max 3.3 ns
=================================  =================  =================

7.2 Lookups
-----------

The lane behaves as one pipe of the top (section 2). A key on its west pins
in cycle 0 gives its result on the east pins in cycle 9, by the result rules
of section 2.3.

7.3 Write bus and slot protocol
-------------------------------

The lane captures every ``wr_*`` input in an ungated pin register at every
edge and ``key_slot`` in R1, and commits a write only from those registers.
Writes are committed at slots, as the next table shows for a slot whose
marker is on the pins in cycle 0.

====  ======================================================================
Edge  Committed
====  ======================================================================
2     The fold write captured at edge 1, if wr_fold_en was 1, into the fold
      macro or the fold stash. The cuckoo part captured at edge 1 is copied
      into holding registers
5     The held cuckoo write, if wr_cuckoo_en was 1, into the cuckoo macro or
      the cuckoo stash
====  ======================================================================

The driver of the bus must meet these rules:

* The bus is driven from registers and is stable from the slot cycle
  (cycle 0) through cycle 1, which the 450 ps budget covers when the bus is
  set up in an earlier cycle and held.
* After a write's slot, the enables are 0 for at least nine cycles, from
  cycle 2 to cycle 10, so the holding registers are never overwritten in
  flight. The top drops them in cycle 2.
* A write on the bus is committed at every slot seen while its enable is 1.
  A second slot in cycle 1 therefore repeats the write one edge later, which
  is harmless, and a slot with both enables 0 commits nothing.

Both parts may be set in one transfer, and both are then committed. A fold
write of all zeros empties the slot (or clears the stash entry's valid), and
a cuckoo word with bit 62 = 0 is an empty entry (and clears the stash
entry's valid). A stash write whose entry is not below S (fold) or 2S
(cuckoo) is not committed. A lookup and a write never meet on one macro in
one cycle, because the slot cycle carries no lookup, and the visibility of
section 2.4 holds for each committed write.

7.4 Reset
---------

``rst_n`` is synchronous and passes one pin register in the lane. Let cycle c
be a cycle in which the port is 0. The pipeline is cleared at edge c + 2, so
``res_valid`` and every result output are 0 from cycle c + 2, results up to
cycle c + 1 are normal, and keys from cycle c - 7 onwards give no result.
Let cycle r be the first cycle in which the port is 1 again. A key in cycle r
is not accepted, keys in cycles r + 1 to r + 256 are answered under rule 2
while the lane writes zeros to every row of its 24 macros, and keys from
cycle r + 257 onwards are looked up. Writes are not committed before
cycle r + 257. The stashes are cleared by the reset itself.

8 Requests that meet
====================

The next table gives the outcome wherever two requests can meet on one
address or resource, or states that their order is free.

========================================================  ========================================================================
Case                                                      Outcome
========================================================  ========================================================================
Lookup and table write on one macro                       Never in one cycle, because the slot cycle carries no lookup. Keys
                                                          before the slot see the old entry and keys after it the new one (section
                                                          2.4)
Valid key with key_slot                                   The key gets a result under rule 1 (hit 0, index 0, status 4'b0100) in
                                                          all four pipes alike, and the slot commits its write
key_slot without a valid key                              No result. The slot commits its write
Second slot within a write's hold                         A slot in the cycle after a write's slot repeats the same write one edge
                                                          later. A slot in cycles 2 to 10 after it finds the bus idle and commits
                                                          nothing
No slot while writes wait                                 The command waits and busy stays 1. Lookups go on
Lookup of a key that is being moved                       Every stored key is in at least one place in every cycle, and both
                                                          copies carry the same word, so the key hits with its index throughout
COMMAND written while busy                                Refused. Only STATUS.refused is set. The running command, RESULT and the
                                                          tables are unchanged
COMMAND written during the clearing after rst_n           Refused, because busy is 1
ARG registers written while busy                          Taken. They affect only the next command
WIN_INDEX written while busy                              The fetch waits while the engine plans and is served while it waits for
                                                          a slot. The data is the shadow at the fetch, which may show a write not
                                                          yet committed in the lanes, a moved entry in two places or a new fold
                                                          entry before its cuckoo entry. When busy is 0 the window equals the
                                                          lanes
WIN_INDEX written during the clearing after rst_n         The fetch waits for the end of the clearing and returns zeros
STATUS write of refused = 1 and a new refusal             Cannot meet, since the port serves one request at a time. The order of
                                                          the two requests decides the flag
rst_n during a register transfer                          Either acknowledged with the answer from before the reset, or served
                                                          again after it against the reset values. The order is free
reg_rst_n during a register transfer                      The transfer is lost to the host. A write takes effect only if the core
                                                          had already seen it. A request that the core has not answered is
                                                          abandoned without an answer, so no stale acknowledge remains
rst_n and reg_rst_n together                              Both effects apply. After both end, the first request is served normally
Request in the first cycle after a reset ends             After reg_rst_n, edge F + 2 launches it and it is served. After rst_n,
                                                          it is launched once the front end sees the core out of reset, and served
                                                          against the reset values
rst_n during a command                                    The command is abandoned without a result. Lanes and shadows are
                                                          cleared, so they stay equal
reg_rst_n during a command                                The command completes, and its result is in RESULT
Key with an all-zero source or group                      That address misses (status bit 0 or 1), and hit is 0
Command with an all-zero source or group                  Code 4, nothing written
Insert of a stored key                                    Code 1. Index and flags are rewritten in place, counts unchanged, no
                                                          second copy
Delete of a key that is not stored                        Code 3, no write, no count change, also when its source and group are
                                                          stored for other keys
Insert with a full fold table and full fold stash         Code 5, nothing written, also when the other address could be placed
Insert with no free way, no path and a full cuckoo stash  Code 6, nothing written and no ID allocated
Count at 8,191                                            Code 8, nothing written
Same address as source and group                          The two fold tables are separate, so the address gets an ID in each,
                                                          independently
ID freed and given to a new address                       At least 11 cycles pass between the two writes, more than a key stays in
                                                          a lane, so no result pairs the old address with the new meaning
Lane: fold and cuckoo part in one transfer                Both are committed, at edges 2 and 5
Lane: write while clearing after reset                    Not committed
Lane: stash entry out of range                            Not committed
========================================================  ========================================================================
