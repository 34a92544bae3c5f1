=====================================
Run 05: First lane sign-off trial
=====================================

``signoff run signoff/msl_lane.toml --only logic,timing,layout,decks`` ran on
the lane's first finished layout at S = 20 (``6_final`` of run 03's flow,
09:00). The function checks were left out because the testbench was not yet
committed. Fifteen checks passed, among them placement, routing, grid, drc,
lvs, equiv, sdc, constrained and exceptions. The failures were these lines
of the report:

::

  FAIL  electrical   fail slew/func/SS: 37 pins over; worst
                     u_source.u_way1.compare_address[39]$_DFF_P_/SE 0.4212 ns (at most 0.32)
  FAIL  slack        fail setup/func/SS: -0.017576 ns, u_group.id[8]$_DFF_P_/QN to
                     u_cuckoo.g_way[3].u_way.u_bank3.u_macro/addr_in[1]; 46 of 20909 endpoints miss
  FAIL  clocks       fail port_skew/func/SS/clk: 0.045254 ns (at most 0.0339),
                     r1_source[90]$_DFF_P_/CLK at 0.3485, mean 0.3033; 91 of 798 port registers over
  ERROR power, ir    the bench does not build: Parameter not found: 'S' (rtl/msl_top.v:242)
  FAIL  rtl          nothing fails under the pending row msl_lane:rtl: remove the row

Diagnosis and fixes: ``scan_en`` reached the scan flops without a buffer
tree; the setup miss is the R5 path of run 03; the port registers were left
wherever the tree builder put them; the top passed S to the hardened lane,
which a block's netlist cannot take (fixed in commit cec2e92); and the
equivalence fault of run 02 was mended, so its pending row went. The first
three went to the lane's closure work.
