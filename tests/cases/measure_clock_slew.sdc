# ----------------------------------------------------------------------------
# measure_clock_slew.sdc
# Small lane with a clock-path slew limit that no buffer meets
# ----------------------------------------------------------------------------

create_clock -name clk -period 678 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
set_max_transition 2 -clock_path [get_clocks clk]
