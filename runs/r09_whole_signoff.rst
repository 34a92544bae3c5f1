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
