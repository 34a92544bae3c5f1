# ----------------------------------------------------------------------------
# measure_clock_pins.sdc
# Clock of the small lane with a slow edge
# ----------------------------------------------------------------------------

create_clock -name clk -period 678 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
set_input_transition 200 [get_ports clk]
