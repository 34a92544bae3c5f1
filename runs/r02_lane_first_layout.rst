=====================================
Run 02: First lane layout (S = 16)
=====================================

The first lane netlist (S = 16, 21,606 cells) was taken through placement,
clock tree, global and detailed route with the flow in ``flow/msl_lane``
(commits 8094186 to c0390fe). Setup slack at SS per stage, in ps, is given
in the next table (``build/msl_lane/reports/*_stages.rpt``).

=====  =========  ==========  ============  ==========
Stage  Placement  Clock tree  Global route  Routed
=====  =========  ==========  ============  ==========
R1     92.9       1.3         -4.9          -8.4
R2     -29.0      20.4        45.8          47.2
R3     -93.5      23.4        53.1          60.6
R4     -84.2      136.5       115.8         129.1
R5     -52.6      26.5        14.1          16.6
R6     28.6       36.7        59.0          69.9
R7     168.2      129.0       107.4         144.2
R8     254.8      146.5       126.1         164.6
R9     189.5      162.2       166.2         187.8
WNS    -101.7     1.3         -4.9          -8.4
=====  =========  ==========  ============  ==========

The detailed route first left spacing faults at 4,152 macro pins that the
router could not reach. The cause was SRAMs off the 48 nm grid and abutting
macro pairs; with the macros on the grid and a 0.48 um gap, the route had no
violations (commit 5943d27).

The equivalence check then refused the netlists after the clock tree: the
tree builder had hung 16 of the 24 SRAM clock pins on leaves behind stash
clock gates (for example ``u_source.u_way1.u_bank1.u_macro`` behind
``u_source.u_stash.g_entry[2].u_gate``), which clocks a macro only when a
stash entry is written. The flow now takes the SRAM clock pins off the tree
before clock tree synthesis and feeds each from its own buffer on an
ungated tree net (commits f5e5111, 4aca289). Routed hold at FF moved from
-7.5 to -1.7 ps with hold repair to a 20 ps margin.
