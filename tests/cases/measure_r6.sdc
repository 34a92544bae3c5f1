# ----------------------------------------------------------------------------
# measure_r6.sdc
# Small lane clocked too fast for the R6 slack
# ----------------------------------------------------------------------------

create_clock -name clk -period 20 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
