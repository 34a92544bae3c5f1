=====================================
Run 09: Whole sign-off of both levels
=====================================

The lane and then the top were run whole with ``signoff run ... --record``
on the frozen RTL (commit 80e1c7a) and the layouts of runs 07 and 08. The
reports are in ``build/signoff/msl_lane`` and ``build/signoff/msl_top``; the
main figures stand in ``runs/signoff.csv``.

Bench before the runs
=====================

The mutants check had left 6 of 30 mutants alive at the top (80%) and 8 of
30 at the lane (73%), most of them in the group fold stash, the bank
selects, the cuckoo search and the shadow clear. The bench now checks every
command's RESULT_LOC against its own placement model, reads back every
occupied shadow, count and stash entry (with the other banks of their rows
and a sample of empty entries) through the window registers after each case
file, the workload and the directed test, and probes every stored key in
all four lanes. Two new case files fill and refill the fold stashes with
complemented addresses and build cuckoo paths of one to four moves, in a
seventh run (38.8 s of simulation for all runs together). The lane's mutants
check then passed.

The first whole lane run with this bench failed gatesim in every run: from
a random start the read-back expected one random word in the empty entries
that it sampled, because reading an associative array of the model at a
missing key had added the key with a random default. The bench now reads
its maps only behind an exists test.

Known weakness
==============

A copy of the engine whose shadow write flag also rose on a cuckoo stash
write (so a stash write also wrote a cuckoo shadow entry) passed the bench
before the read-back was added. It was not tried again with the read-back.
Two survivors of the top's mutants are left with reasons: a write-scheduler
count bit that only makes ``busy`` fall a few cycles early, within what the
plan allows, and the reset value of lane 1's ``r2_commit``, whose stray
commit falls in a cycle where the lane's clear writes the same row anyway.

Results
=======

``signoff run signoff/msl_lane.toml -j 10 --record`` gave **SIGNOFF PASS**
with 29 checks passing (setup +0.2 ps at SS, hold +6.5 ps at FF, IR within
0.8%, DRC, LVS, coverage, mutants, gatesim).

``signoff run signoff/msl_top.toml -j 10 --record`` (58 minutes) passed 27
checks, levels and mutants among them, and ended FAIL on these lines:

::

  FAIL  crossings    fail other/rst_n: rst_n, reg_rst_n: matches no crossing that an earlier entry has not taken
  OPEN  slack        fail setup/func/SS: -0.10434 ns, u_engine.u_write.wr_fold_data[23]$_SDFF_PP0_/QN to
                     u_lane3/wr_fold_data[23]; 127 of 27291 endpoints miss, by 0.8378 ns in all
  FAIL  ir           fail drop/VDD: 22.343 % (at most 2.2), 156 mV at u_lane3 (135.612, 93.225)
                     fail drop/VSS: 21.101 % (at most 2.2), 148 mV at u_lane3 (135.612, 92.841)

The crossing entry for the resets in shift mode matched nothing, since the
command does not search shift mode; without it ``--only crossings``
passed. The setup miss is the write bus into lane 3: the three 190 um
segments between its repeaters, which stand in the channels because no cell
can stand over a lane, extract at 99 to 139 ps each against 77 to 103 ps in
the flow. The write data is loaded at least two cycles before its enable
rises, so a two-cycle path with a proof is the next step, or a wider wire
on M7. The drop is worst at the centre of lane 3, where the command draws
the lane's 260.4 mW (given as the lane's macro power, since its views carry
none); the lane's own run, fed at the M7 crossings, passes. Both stay open in
``signoff/pending``.

Flat timing on the same layouts (``make flat-timing``) failed setup at SS by
38.3 ps from the top into the lanes and 14.1 ps inside the top, and hold at
FF by 0.1 ps inside the top. ``make measure`` passed utilization (63.0%),
channels (11.89 um) and the SLVT share (lane 7.0%, top 4.1%), and failed
R6 (49.8 ps against 120 ps), the lane port budgets in all four placements
(74 to 98 ps at SS on inputs) and the clock measures, which count the SRAMs
that are clocked early or late on purpose. The scan shift simulation passed
all 8 lane chains and all 40 top chains.
