# ----------------------------------------------------------------------------
# measure_budget.sdc
# Small top whose keys reach the lanes after their budget
# ----------------------------------------------------------------------------

create_clock -name clk -period 678 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

set_input_delay  -clock clk -max 600 [get_ports key*]
set_input_delay  -clock clk -min 0   [get_ports key*]
set_output_delay -clock clk -max 300 [get_ports res*]
set_output_delay -clock clk -min 0   [get_ports res*]
