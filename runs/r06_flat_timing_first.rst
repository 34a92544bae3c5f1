==================================
Run 06: First flat timing
==================================

``make flat-timing`` timed the routed top (``6_final``, extracted with the
kit's rules) with all four lanes on their own routed netlist and SPEF
(``read_spef -path u_laneN``), one session per mode and corner (07:50). The
worst setup slack per group at SS is given in the next table, in ps.

================  ========  =======================================
Group             Slack     Worst path
================  ========  =======================================
Top internal      -181.2    engine
Top to lane       -137.3    engine write bus to ``u_lane3``
Lane to top       -114.2    ``res0_index``
Inside lanes      -21.7
================  ========  =======================================

Hold failed in the top at FF by 22.2 ps (``scan_in[35]`` into the engine).
``make measure`` on the same files showed R6 at 26.4 ps against the 120 ps
kept for the parity change, the lane budgets missed in all four copies
(inputs -3.5 to -100 ps, lane 3 worst on the write bus; outputs -189 to
-241 ps), and clock skew of 106 ps flat at SS against the 33.9 ps bound.

The output misses come from hold buffers that the top's repair put after
each lane result pin (up to eight, about 230 ps). In shift mode the lane's
3 ns port budget equals the top's own, which leaves the top's wiring no
time, so the lane's shift budgets must be split from the top's. Both went
to the closure work at the two levels.
