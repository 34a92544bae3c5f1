=====================================================
Run 16: make signoff from a clean checkout
=====================================================

``make signoff SIGNOFF_CORES=10`` was run in a fresh clone of commit
5db7d19, with ``build/`` a link to an empty folder, on signoff 1.6d. It
rebuilt both levels from the RTL to GDS and ran the sign-off command whole
on the lane and then on the top, one at a time. Synthesis and the layout
stages took about 70 seconds for the lane and 3.5 minutes for the top; the
lane's whole run took 16 minutes and the top's 62 (file times of the
clean build).

Rebuild
=======

Every database of the clean build equals the one of the working build
byte for byte: the lane's and the top's ``6_final.odb`` and ``6_final.def``,
the top's ``5_route.odb`` and the lane's timing views (SHA-256 compared).
The two GDS files differ from those of the working build, since the GDS
writer puts the time of writing into the file; their layouts come from the
same DEF. The flow's results therefore follow from the committed files
alone at the pinned thread count.

Sign-off
========

::

  SIGNOFF FAIL msl_lane (not signed off): 29 passed; failed: rebuilt
  SIGNOFF FAIL msl_top (not signed off): 28 passed; failed: rebuilt, levels; open: ir

``rebuilt`` failed at both levels with ``there is no file
build/msl_lane/sources.toml`` (and ``build/msl_top/sources.toml``): the
feed-point files that the configurations compare with their committed
copies were made only by ``make power-sources`` and ``make
top-power-sources``, which ``make signoff`` did not call. The top's
``levels`` check failed in turn, since the lane's run had not passed. Every
other check gave the figures of the working build: lane setup +0.186 ps
and hold +6.5 ps, top setup +7.4 ps and hold +8.9 ps, top power 1,205 mW,
and ir open at 5.8% (VDD) and 8.0% (VSS) as in row ``msl_top:ir``.

The sign-off targets of both levels and of the ECO now build those files
first (commit 2ed0a68). The clean run was not repeated after that fix; the
working build's whole runs of run 18 are the ones after it.

IR on signoff 1.6d
==================

The ir check was run again on the top of run 15 with signoff 1.6d
(``--only ir,grid``, 17 minutes), since a new version might read a
hardened block's current differently. It reads the same figures, 5.8174%
on VDD and 7.9584% on VSS, and its voltage file still shows each lane's
current taken at one point per lane at x = 135.612 um. The row
``msl_top:ir`` stays open with its reason.

Project scripts
===============

The steps after the top's sign-off ran in the clean checkout as well and
gave the figures of the working build of run 15: ``make top-ir`` passed
(top grid 0.793% on VDD and 1.540% on VSS, with the lane 1.458% and 2.246%
against 3%), ``make scan`` passed (8 lane chains and 40 top chains shift
as reported, and each bad input was refused), ``make flat-timing`` missed
at SS by -19.0 ps from the top into the lanes (run 17 is the change that
followed), and ``make measure`` missed the same targets as in run 15. The
ECO was built (no cell added at the top).

What was not run
================

The ECO's sign-off in the clean checkout was stopped as it began, since
its lane run would have failed ``rebuilt`` as above and the working
build's whole runs had to follow one at a time. The clean run was not
repeated after the fix.
