==========================================================
Run 08: Top clock trunks and engine paths, layouts 1 to 12
==========================================================

The top went through twelve layouts on 24 December between 15:20 and
17:10, each from synthesis or the tree step to detailed routing with the
routed repair. Figures are the layout tool's extracted timing at SS after
that repair, except where the sign-off command is named.

Clock tree
==========

The tree of commit f318d30 balanced the top's registers against the lanes'
insertion delay from their timing models. It had 24 levels, the top's
registers were clocked at about 885 ps, and hold repair stopped at its
buffer limit after some 18,000 buffers. The lanes now leave the top's tree.
Each lane pin is fed by a trunk of its own from the clock port, up the west
strip and along the channel north of the lane (BUFx16f every 120 um, after
BUFx12f every 70 um had been slower), and delay buffers at the pin aim the
lane's registers at the top's mean arrival. The aim uses the lane's mean
register insertion, which the lane's views write (298.6 ps). The middle of
the model's tree paths (236 ps) had put the lanes 60 ps early, since those
paths include the SRAMs that are clocked early on purpose. The pins are
aimed again after global routing, where the placement estimate had been off
by up to 30 ps. Where the farthest lane (515 um of trunk) cannot be early
enough, the top's tree is delayed at its root.

===============================  ===============  =================
Figure                           f318d30          layout 12
===============================  ===============  =================
Top mean register arrival (SS)   885 ps           538 ps (measure)
Hold buffers, tree and route     about 18,000     about 9,000
Worst hold at FF (flow)          -15.8 ps         +2.7 ps (flat)
Lane pins, spread (SS)           568 to 571 ps    within 8 ps of aim
===============================  ===============  =================

SRAM clocks hang on the register tree at taps near the macro. The estimate
priced their wires at about twice the routed delay, so routed SRAMs came
out up to 90 ps early. They are now aimed per instance and aimed again after
global routing with delay buffers. Clocking the cuckoo shadows 100 ps late,
where their read paths had 190 to 260 ps to spare, did not pay: the 50 ps
hold of the macro inputs put five hold buffers on each address path. The
aims are now +20 ps (cuckoo shadows, counts) and +10 ps (fold shadows).

Engine paths
============

Each layout's worst paths were logic in one cycle, and each was mended in
the RTL with its reason in the commit:

==============================================  ==========  ==========================================
Path                                            Worst       Change
==============================================  ==========  ==========================================
scan pointer through a 40-way decode            -135 ps     one-hot registered stash selects
access address through the 20-way decode        -125 ps     read select decoded a cycle ahead
one select bit into 128 AND gates               -103 ps     a select copy for each slice of the word
stash AND-OR tree into the scan compare         -124 ps     registered stash read word, one more scan cycle
lowest free entry over 40 valid flags           -122 ps     two-step search over groups of eight
state decode into the 160 select flops          -146 ps     selects shifted along the scan
group ID into the key word's parity             -144 ps     key word registered after the fold decision
register read gather over the band              -108 ps     gathered value registered
==============================================  ==========  ==========================================

The bench passes all ten runs after each change.

Result and what is open
=======================

Layout 12 (commit a28189e with the flow of this run) routed with no router
violation. Its flow figures are lanes -5.2 ps, engine -102.5 ps, register
port -28.4 ps, TNS -3.8 ns. The worst paths run from the control's state
register through the cuckoo probe selects into the shadows' chip enable and
address, about 630 ps of logic, with the shadow clocked 30 ps early after
extraction. Flat timing on this layout failed setup inside the top by
102.5 ps and from the top into the lanes by 31.9 ps, and passed every hold
check. The lanes' port budgets missed by 60 to 110 ps at SS in all four
placements, mostly in hold buffers that the top puts on the key paths
ahead of the lane pins. These stand in ``signoff/pending``.
