# ----------------------------------------------------------------------------
# msl_lane.shift.sdc
# Lane partition, scan shift mode
# ----------------------------------------------------------------------------

# Units are ps and fF.

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so their delays carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# ----------------------------------------------------------------------------
# Test
# ----------------------------------------------------------------------------

# Scan flops shift and every clock gate is held open through its test enable.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# All ports
# ----------------------------------------------------------------------------

# The top gives the outside 3 ns each way (plan section 13.3); the lane's
# 3.3 ns leave the top 300 ps for its port buffers, hold chains and the
# key_slot fan-out in every placement.
set inputs [get_ports {rst_n scan_in* key_* wr_*}]
set_input_delay  {*}$core -max 3300 $inputs
set_input_delay  {*}$core -min 0    $inputs

set outputs [get_ports {scan_out* res_*}]
set_output_delay {*}$core -max 3300 $outputs
set_output_delay {*}$core -min 0    $outputs
