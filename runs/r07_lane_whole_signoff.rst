==========================================
Run 07: Lane at 63% and its whole sign-off
==========================================

The lane went through three layout changes and then its first whole
``signoff run signoff/msl_lane.toml``. All figures are from the layouts of
the flow in the working tree of 24 December, 15:20 to 16:20; the sign-off
folders are ``build/signoff/lane.s1`` (old floorplan, ``--only
logic,timing,layout,decks``), ``lane.w1`` (whole run) and ``lane.e1``
(electrical, slack and clocks after the last change).

Starting utilization
====================

The floorplan sets the width from the utilization target unless the macro
columns, their pin channels and the least strips need more. With 20 um
channels and strips of 20, 16 and 14 um the least width was 265.8 um and the
lane started at 56.1%. With 14 um channels and strips of 18, 14 and 12 um it
is 236.7 um wide and starts at 63.0%. The narrower channels routed with no
router violation and no overflow, and the cuckoo channels keep their density
limit.

========================  ==================  ==================
Figure                    20 um channels      14 um channels
========================  ==================  ==================
Die                       266.92 x 184.14 um  237.82 x 184.14 um
Starting utilization      56.1%               63.0%
Routed WNS (flow, SS)     +0.1 ps             +0.7 ps
R6 slack (flow, SS)       36.7 ps             49.8 ps
Router violations         0                   0
========================  ==================  ==================

Sign-off findings and fixes
===========================

``lane.s1`` failed these items on the old floorplan:

::

  OPEN  electrical   fail port_buffers: 3 ports meet logic with no buffer or pad between:
                     key_slot, key_valid, wr_fold_en
  FAIL  ir           fail drop/VDD: 1.783 % (at most 0.8), 12.5 mV at clkbuf_4_1_0_clk (163.89, 72.63)
                     fail drop/VSS: 1.9816 % (at most 0.8), 13.9 mV at sram_clock_buffer_1

The drop was local. Its mean over the rails was 0.5 mV, and the worst
points were clock buffers at the west ends of row pieces beside a macro,
fed along 4 um of 18 nm rail from the next M5 strap, 5.4 um away. The M5
straps now run at 2.7 um, and the whole run passed IR at the 748 M7 crossing
points of ``msl_lane.sources.toml``. Every port now gets its own buffer
after placement (390 ports), and the slew of the ``scan_en`` tree, which
case analysis hides from the flow's timer, is repaired with the enable free
before detailed routing.

The whole run ``lane.w1`` passed 27 checks and failed two:

::

  FAIL  mutants      fail all: 73.333 % (at least 85), 22 of 30 caught (2 others proved equivalent)
  ERROR record       error run: runs/signoff.csv has no row for msl_lane
  OPEN  electrical   fail slew/func/SS: 27 pins over; worst u_group.u_stash.index[4]$_DFF_P_/SE
                     0.3317 ns (at most 0.32)

Sign-off's slack was +3.6 ps setup and +5.5 ps hold, IR and DRC passed, and
the bench passed with the lane tested where it stands in all four copies.
``lane.e1`` then passed electrical, slack and clocks on the layout with the
``scan_en`` repair. The surviving mutants are mostly in the group fold
stash and the bank selects, which the bench's probes do not reach in every
way and bank; they went to the testbench work. The record row is written by
the next whole run with ``--record``.
