Antigorite-MSL Protocol Models
==============================

1 Design
--------

Two small Murphi models check the two protocols of the block before the engine and register front end are
written. ``model/handshake.m`` checks the register port handshake across the ``reg_clk`` to ``clk``
crossing, with each reset alone and together in every phase. ``model/update_order.m`` checks the update
engine's table writes against the lookups in flight in a lane, cycle by cycle. Both are checked with Rumur
and are run by ``make model`` (``model/murphi.mk``), outside CI. The target builds each model with two
threads, compiles its C with ``-O2 -mcx16``, runs it under a five-minute limit and fails on any error,
crash or time-out.

The results below were measured with Rumur v2025.02.02 on two threads.

======================= ============ ============== ========= ===============================
Model                   States       Rules fired    Time (s)  Result
======================= ============ ============== ========= ===============================
``handshake.m``         2,018,754    21,640,476     36        no error, liveness proved
``update_order.m``      12,302,862   21,397,950     192       no error, liveness proved
======================= ============ ============== ========= ===============================

2 Register port handshake
-------------------------

2.1 What is modelled
~~~~~~~~~~~~~~~~~~~~

The model holds the host, the front end in the ``reg_clk`` domain, the core's handshake in the ``clk``
domain and the four two-flop synchronizers (request level, request sequence bit, acknowledge level,
acknowledge sequence bit). Each synchronizer is two flops whose first flop may resolve a changing input
either way once, so a change reaches the receiving logic after two or three receiving edges, and the two
bits of one crossing may arrive one edge apart. The held request fields (write strobe, address, data) and
the read data cross as qualified data and are sampled directly.

The two clocks are interleaved freely within a ratio of three to eight ``clk`` edges per ``reg_clk`` period
(the real ratio is 7.4). The synchronized resets are asserted at any step, so every phase of a transfer
is hit, and are released only after their minimum length. The host shares ``reg_rst_n`` and abandons its
transfer when it asserts. The core serves a request at once or after a window fetch of up to two cycles.

The front end and core behave as follows.

=============== ============================================================================================
Part            Behaviour
=============== ============================================================================================
Front end idle  Takes a host request only while the synchronized acknowledge is low. Loads the held fields
                and toggles the sequence bit, and raises the request level one ``reg_clk`` cycle later.
Front end wait  Takes an acknowledge only when its sequence bit equals its own. Captures the read data,
                raises ``reg_ack`` and drops the request level. Drops ``reg_ack`` when ``reg_req`` falls.
Core            Serves a request when the synchronized request is high and it holds no served request.
                Records the request's sequence bit, loads the read data and raises its acknowledge.
                Clears the served request when the synchronized request is low.
Core in reset   Acknowledge forced low. The served request, its sequence bit and the read data are kept
                while the synchronized request is high, and cleared when it is low. The block's core
                differs: ``rst_n`` clears its handshake and keeps only its answer data (finding 2).
``reg_rst_n``   Front end idle, request level low, sequence bit 0, ``reg_ack`` low. Held fields kept.
=============== ============================================================================================

The model's sizes are given in the next table.

========================= ======= ==========================================================
Parameter                 Value   Meaning
========================= ======= ==========================================================
``CORE_EDGES_MIN/MAX``    3, 8    ``clk`` edges per ``reg_clk`` period
``REG_RESET_MIN``         3       ``reg_clk`` edges of ``reg_rst_n`` (specification: 16)
``CORE_RESET_MIN_CORE``   4       ``clk`` edges of ``rst_n`` (specification: 128)
``CORE_RESET_MIN_REG``    3       ``reg_clk`` edges within ``rst_n`` (specification: about 17)
``FETCH_MAX``             2       ``clk`` edges a window fetch may wait
``ID_COUNT``              3       request identities, reused in turn
========================= ======= ==========================================================

2.2 Checks
~~~~~~~~~~

Every acknowledge that the front end takes must carry the identity of its own request, and its read data
must have been stable for a ``reg_clk`` edge. A write is done at most once, and exactly once when it is
acknowledged. A read returns the value of the last acknowledged write unless a reset intervened. The core
never drives its acknowledge in reset, and ``reg_ack`` is low in ``reg_rst_n``. A matching acknowledge
before the request is raised, a new request while the core still holds the previous one, ``reg_ack``
without a host request and ``reg_ack`` falling while ``reg_req`` is high are errors. With both resets
inactive, a transfer completes within nine ``reg_clk`` edges of waiting, and from every state a transfer
can still complete (liveness).

2.3 Findings and decisions
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each entry below states what the model forced, and the counterexample that shows it. Each becomes a
testbench case.

1. The sequence bit must change before the request level. If both change on one edge, the core can see
   the new level with the old sequence bit and answers with the old bit. The front end ignores that
   answer, and the model then found a later acknowledge taken while its read data changed. The front
   end therefore toggles the bit and loads the held fields one ``reg_clk`` cycle before it
   raises the request. Test: back-to-back transfers, reads and writes alternating.
2. The model's core keeps its served request through ``rst_n`` while the synchronized request is high,
   and raises the acknowledge again after the reset. If the reset cleared it, a write served just before
   ``rst_n`` was done a second time after it, which the model's check counts as an error. The block's
   core differs here: ``rst_n`` clears its handshake, and a request that it served just before the reset,
   whose answer had not reached the front end, is served again after the reset, against the reset values
   (Interface Specification, section 6.1; Design Plan, section 7.1). The reset has cleared what the
   first write set, so the write takes effect once after the reset, and nothing is lost or doubled for
   the host. Test: ``rst_n`` in the cycle after the core serves a write.
3. ``reg_ack`` can rise up to four ``reg_clk`` cycles after the synchronized ``rst_n`` asserts. The core
   drops its acknowledge at once, but one raised just before the reset is already in the synchronizer.
   Its read data was loaded before the reset and is kept, so the transfer completes correctly. The rule
   that no request is acknowledged while a reset is active therefore holds for acknowledges raised in
   reset, and the interface specification must state the four-cycle window. Test: ``rst_n`` in each of
   the first eight ``clk`` cycles after the core raises its acknowledge for a read.
4. A write that is acknowledged at or after ``rst_n`` may have been done before the reset and cleared by
   it. The host learns of the core reset from ``STATUS.ready`` = 0 and writes its registers again.
5. When ``rst_n`` ends just after the front end took an acknowledge, the core raises a second acknowledge
   for the same request. The sequence bit makes the front end ignore it. Without the bit, the next
   request took that acknowledge whenever ``rst_n`` lasted three ``reg_clk`` cycles or less. The
   specified 128 ``clk`` cycles (about 17 ``reg_clk`` cycles) covers it with margin, so the bit is margin
   and not the only protection.
6. ``reg_rst_n`` must last at least three ``reg_clk`` cycles in the model. At two, the core had not yet
   seen the request fall, its acknowledge for the abandoned request was still crossing, and the first
   request after the reset carried the same sequence bit (1), because ``reg_rst_n`` clears the bit. The
   specified 16 cycles covers it with margin. A write cut by ``reg_rst_n`` is done at most once, and the
   host cannot tell whether it was done.
7. The model's host holds ``reg_req`` low while ``reg_rst_n`` is low, and the model's front end takes no
   request during it.

Each check was seen to fail on a changed copy of the model. The changes and the first error are listed below.

====================================================== ==================================================
Change                                                 First error
====================================================== ==================================================
Request raised on the edge that toggles the sequence   read data sampled while it changes (stale seq)
Sequence bit ignored by the front end                  acknowledge before the request was raised
``reg_rst_n`` of 2 or 1 ``reg_clk`` edges              acknowledge before the request was raised
Served request cleared by ``rst_n``                    write done at most once
Acknowledge not forced low in reset                    no acknowledge from the core in reset
Window of 3 ``reg_clk`` cycles after ``rst_n``         acknowledge taken long after rst_n asserted
Transfer bound of 8 edges                              transfer does not complete
====================================================== ==================================================

3 Update writes against lookups
-------------------------------

3.1 What is modelled
~~~~~~~~~~~~~~~~~~~~

The model holds one lane's fold tables, fold stashes, cuckoo table and cuckoo stash, the engine's shadows,
counts and write queue, the write bus, the lane's pin registers and cuckoo holding registers, and one
lookup in flight. A slot marker is on the pins every fourth cycle. The lane registers the slot and the
write bus at R1, writes the fold part at the slot's R2 edge and copies the cuckoo part into the holding
registers, and writes the cuckoo part at the slot's R5 edge. A lookup reads the fold macros and fold
stash at its R2 edge and the cuckoo ways and cuckoo stash at its R5 edge, with the valid bit in the
compare. The engine presents one write at a time, registers ``key_slot`` together with its bus enable at
the lanes' R1 edge, and drops the bus on the next edge. It plans each command on the shadows exactly as
the engine algorithm gives it, with the ID search, the fold allocation, a free way, a displacement path
from the free end, the cuckoo stash, update in place, delete with fold deletes at count zero, and ID
reuse. The engine takes a new command as soon as its queue is empty, at any phase of the slot period.

The model's sizes are given in the next table. A cuckoo way has two entries, because with one entry no
displacement path can exist.

================== ===================================================================
Item               Size
================== ===================================================================
Slot period        4 cycles (specification: 32), engine gap after a write 0 cycles
Source addresses   2, plus the all-zero address (looked up, never inserted)
Group addresses    2
Fold table         2 slots (IDs 0, 1) and 1 stash entry (ID 2) per table; sources may
                   use either slot, groups only slot 0, so groups meet in the stash
Cuckoo table       2 ways of 2 entries and 1 stash entry, four moves at most
Index              one of two versions per key, so that an update in place is visible
================== ===================================================================

3.2 Checks
~~~~~~~~~~

A lookup of a key must return either the value the key had before the command that changes it, or the
value after, and never an index that belongs to another key. This covers a lookup that pairs an old
address with a new meaning of its ID. In the lane, no address is stored under two IDs of a table, and
every valid cuckoo entry's IDs name the addresses of its own key at every cycle, which also holds the
writes to their order. When no write is pending, the lane equals the shadows. From every state the
engine can finish its command (liveness).

3.3 Findings and decisions
~~~~~~~~~~~~~~~~~~~~~~~~~~

No design fault was found. The model forced or confirmed the following.

1. The engine must count a write as taken only if the bus held it in the cycle of the slot. It registers
   ``key_slot`` and its bus enable on the lanes' R1 edge and drops the bus on the next edge. An engine
   that tested its enable on that next edge took a write presented one cycle after the slot as done,
   and the lanes missed it (error: every cuckoo entry names the addresses of its own key). Test: a write
   presented in the cycle before, in and after a slot.
2. Deletes must write the cuckoo entry before the fold entries. Written the other way round, a valid
   cuckoo entry named an empty or reused fold entry. Test: delete then insert of a new address that
   takes the freed ID, with lookups of both keys in every cycle between the writes.
3. A lookup sees the writes of exactly the slots ahead of it, because it reads each table on the same
   edge position at which a slot writes it. This holds with writes in consecutive slots four cycles
   apart, so the nine-cycle gap after a write and the nine-cycle rule on ID reuse are margin and not
   needed for order. The testbench assertion on ID reuse stays as a check of the engine.
4. With one table write per slot, a cuckoo write made earlier than R5 (at R3) still passed. The R5 edge
   becomes necessary when one transfer carries both a fold and a cuckoo part, which the model does not
   use.
5. The holding registers must not be loaded again before they are written, so the slot period must be
   at least three cycles. This is an argument from the stage positions, not a model result.

Each check was seen to fail on a changed copy. The changes and the first error are listed below.

================================================= ==========================================================
Change                                            First error
================================================= ==========================================================
Fold entry deleted before the cuckoo entry        every cuckoo entry names the addresses of its own key
Write counted as taken on the edge after R1       every cuckoo entry names the addresses of its own key
Key written before the moves                      read of an undefined cuckoo entry (place lost)
Valid bit left out of the compare                 read of an undefined entry (false match on an empty entry)
Cuckoo compare without the group ID               lookup returned neither the old nor the new value
Cuckoo write at R3 instead of R5                  none (finding 4)
All-zero address allowed to match an empty entry  none within 150 s (section 3.4)
================================================= ==========================================================

3.4 Run notes
~~~~~~~~~~~~~

A first version with three source addresses passed 375 million states in an hour without finishing and
was cut down to two source addresses. The lookup is only started while a write is pending in the engine or the lane. A lookup in
a quiet lane reads tables that equal the shadows, which the invariants check in every cycle.

A lane that let the all-zero address match an empty fold entry was not caught within 150 s. An empty
fold entry's ID has no valid cuckoo entry at any cycle, because inserts write the fold entry first and
deletes write it last, so the false fold match ends in a miss at this size. The testbench case for the
all-zero address (design review finding 2) covers it.

4 What the models leave out
---------------------------

The handshake model has one register and no register map, command engine or window contents. Its clock
ratio window of three to eight edges is wider than the real one, and its reset lengths are shorter than
the specified ones, so it allows more interleavings than the block sees. Reset pins are not modelled,
only the synchronized resets. Power-up without both resets is not covered.

The update model has one lane, since all four lanes take the same writes on the same edge. It has one
VLAN, no flags or parity, no count overflow (code 8), no refused all-zero commands (code 4), no failed
commands beyond table full, and no transfer that carries a fold and a cuckoo part together. It does not
model the lane's clearing after reset, the register port, or the window reads of the shadows. Keys that
arrive with the slot marker are not looked up, as in the lane. Lookups are checked only while a write is
pending, as stated in section 3.4.
