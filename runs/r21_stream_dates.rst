===========================================================
Run 23: one GDS stream per layout, and the lane views check
===========================================================

Run 22's layouts are unchanged: the RTL, the constraints, the floorplans
and every flow stage are the same, and the final databases of both levels
are byte for byte run 22's. This run changed how the GDS is streamed and
added three checks of the project's own, then ran ``make signoff`` from a
clean checkout of commit 5ef04f4 (``SIGNOFF_CORES=8``,
``SIGNOFF_RECORD=--record``, an empty environment but for ``PATH`` and an
empty ``HOME``), and CI in a fresh clone of the same commit.

Changes
=======

- **Lane views check** (commit c888ac8). The sign-off command's notes on
  closing were corrected: a partition's timing view for each corner is to
  be written in a session of its own, since with several corners loaded the
  fast view gets the slow corner's delays and hides hold misses at the top.
  The lane's views already were (``flow/flow.mk``). ``make
  check-views-msl_lane`` now holds every lane output's fastest FF
  clock-to-output below 0.8 of its SS one, with TT between; it runs in CI
  after the views and in ``make measure``, and refuses
  ``tests/cases/measure_view.lib`` given as every corner's view (review
  row 22).
- **Refusal cases in CI.** ``make measure-refuses`` (4 s) joined CI; its
  first CI run, at commit ff7b385, failed because the measure script read
  the flow's home from an environment that CI leaves empty. The Makefile
  now exports ``FLOW_HOME`` to every recipe (commit a515f25).
- **Stream dates** (commit 5ef04f4). The layout merge writes the time of
  the run into the stream's BGNLIB and BGNSTR records, so two streams of
  one layout differed in their dates alone. When the ir row of the ECO top
  was tried alone in the working build, whose lane ECO GDS had been
  streamed again after the lane ECO's whole run, the command gave the
  hardened lanes no power and passed (run 22 record, 'Later checks on the
  same layouts'). ``scripts/gds_dates.py`` now zeroes those dates after
  every merge, as KLayout does when told to write no time stamps, and
  refuses a stream that ends inside a record (``make gds-dates-refuses``,
  in CI).

Results
=======

The streams of both levels are now the same from every build of the same
layout:

========================  ==================  ==================  ==================
File (SHA-256, first 16)  CI, fresh clone     Clean checkout      Working build
========================  ==================  ==================  ==================
msl_lane 6_final.odb      485e0667f565776e    485e0667f565776e    485e0667f565776e
msl_lane 6_final.gds      479381e597d90dc5    479381e597d90dc5    479381e597d90dc5
msl_top 6_final.odb       94a77e2a8e20ef5c    94a77e2a8e20ef5c    94a77e2a8e20ef5c
msl_top 6_final.v         02325b373ad4155a    02325b373ad4155a    02325b373ad4155a
msl_top 6_final.gds       0351a17373e380b3    0351a17373e380b3    0351a17373e380b3
========================  ==================  ==================  ==================

``make signoff`` ended ``11 passed, 0 failed`` after 187 minutes, while CI
ran beside it. Its whole runs give the next figures, the same as run 22's;
``--record`` wrote ``runs/signoff.csv`` again, and it came out unchanged.

====================  ===================  ========  ========  ==========  ================
Level                 Verdict              Setup SS  Hold FF   Power       ir (command)
====================  ===================  ========  ========  ==========  ================
msl_lane              SIGNOFF PASS (29)    +8.9 ps   +2.7 ps   261.2 mW    0.55%
msl_top               SIGNOFF OPEN (29)    +13.3 ps  +2.6 ps   1,205.3 mW  5.8174%, 7.9583%
msl_lane_eco          SIGNOFF PASS (30)    +8.1 ps   +2.9 ps   261.5 mW    0.55%
msl_top_eco           SIGNOFF OPEN (30)    +13.3 ps  +2.6 ps   1,209.6 mW  5.8414%, 7.9913%
====================  ===================  ========  ========  ==========  ================

Each top is open on ir alone, in the rows ``msl_top:ir`` and
``msl_top_eco:ir``. The project's steps in the same run: ``make top-ir``
passes (top grid 0.792% and 1.539%, with the lane 1.333% and 2.089%
against 3%); ``make scan`` passes all 8 lane chains and all 40 top chains
and refuses each bad input; flat timing passes in both modes at SS and FF
(worst setup +5.1 ps, top to lane at SS; worst hold +7.3 ps); ``make
measure`` passes every target, the new lane views check among them (38
outputs, FF at most 0.594 of SS), with R6 at 142.5 ps and the smallest
port budget margin +2.4 ps (lane 0 ``key_tag[5]``, func SS). ``make
eco-flat-timing eco-measure`` in the same checkout afterwards passes too
(worst setup +6.8 ps, worst hold +7.2 ps, R6 138.4 ps).

CI in a fresh clone at commit 5ef04f4 passed its 27 steps in 75 minutes
with an empty HOME, while the clean checkout's sign-off ran beside it
(``make ci``: ``27 passed, 0 failed``). An earlier CI run of the same
commit failed one step, ``layout-checks-msl_top``, because a sign-off run
left over from a stopped CI run still held its output folder; that run was
stopped and CI was run again from an empty build folder.

Weaknesses and what was not run
===============================

The hold margins at FF stay thin, as in run 22: +2.7 ps in the lane and
+2.6 ps at the top (``key0_tag[4]`` into lane 0). The command's ir check of
the top still draws each lane at one column at its centre; the rows
``msl_top:ir`` and ``msl_top_eco:ir`` stay open, and ``make top-ir``
stands in. The command matches a hardened block's report by its GDS and,
when none matches, takes no power for the block without a note; zeroed
stream dates remove the case met in run 22's working build, but not the
behaviour. The zeroed dates leave no time in the stream; the build's stamps
and this record say when and from which commit it was made.
