===========================================
Run 01: First synthesis and the choice of S
===========================================

Both levels were synthesized at SS with LVT, RVT and SLVT cells mixed,
registers kept and the lane as a black box at the top (``make synth``,
commits 8137ceb to d1e04b8). The lane was also synthesized at the ends of
the legal range of S, to set S from the specification's estimate of 62,000
cells per lane. The counts are given in the next table.

==========  =======  =========  ===========  ================  =====
Level       Cells    Registers  Area (um2)   Without SRAMs     SLVT
==========  =======  =========  ===========  ================  =====
Lane, S=4   10,560   3,431      23,927.8     1,912.7           2.1%
Lane, S=16  21,606   7,799      26,008.8     3,993.7           1.5%
Lane, S=20  25,124   9,255      26,705.8     4,690.7           1.3%
Top, S=20   28,445   10,754     30,549       about 4,300       4%
==========  =======  =========  ===========  ================  =====

The lane comes to about 40% of the estimate even at S = 20, because its
logic is mostly stash flops and compare trees beside the macros. S was set
to 20, the legal value nearest the estimate (commit e9daee4). The top at
S = 20 is within 5% of its estimate of 30,000 cells.

Consequence: with 4,691 um2 of cells and 22,472 um2 of macros, the lane's
width is set by its macro columns and pin channels, and its starting
utilization is 55.8% against the specification's 63%. The miss is listed in
``signoff/pending`` (``measure:utilization_msl_lane``).
