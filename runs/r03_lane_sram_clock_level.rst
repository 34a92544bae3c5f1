==============================================
Run 03: Tree level of the lane's SRAM clocks
==============================================

With S = 20 the routed lane missed setup by 34 ps, most of it in R5 (cuckoo
hash to the far bank's address) against R6 (cuckoo read and compare). Where
the SRAM clock buffers join the register tree sets how the period is shared
between these two stages: an earlier tap clocks the macros earlier, which
helps R6 and hurts R5. Three tap points were routed (commit 6b27fa5), with
the results in the next table (SS, extracted, ps).

=====================================  ======  ======  ======
SRAM clock buffers fed from            R5      R6      WNS
=====================================  ======  ======  ======
one level above the leaves             -34     55      -34
two levels above the leaves            +3      47.7    -11.2
three levels above the leaves          n/a     n/a     -42
=====================================  ======  ======  ======

Two levels was kept. R6 keeps 47.7 ps, short of the 120 ps that the plan
reserves for the parity check, and R5 has no margin left, so the next step
is in the RTL: the cuckoo hash moves into R4, which has about 100 ps spare,
so that R5 only drives the macro address and the macros can be clocked
earlier. The fold stash compare, which missed by 160 ps at placement, is
spread over R2 and R3.
