# ----------------------------------------------------------------------------
# msl_lane.func.sdc
# Lane partition, functional mode
# ----------------------------------------------------------------------------

# Units are ps and fF.

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------

create_clock -name clk -period 678 [get_ports clk]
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

# Scan shift is off in this mode, which also closes the clock gates' test enable.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# West keys
# ----------------------------------------------------------------------------

set keys [get_ports {key_valid key_vlan* key_src* key_grp* key_tag*}]
set_input_delay {*}$core -max 320 $keys
set_input_delay {*}$core -min 0   $keys

set slot [get_ports key_slot]
set_input_delay {*}$core -max 450 $slot
set_input_delay {*}$core -min 0   $slot

# ----------------------------------------------------------------------------
# North write bus and reset
# ----------------------------------------------------------------------------

set north [get_ports {wr_* rst_n}]
set_input_delay {*}$core -max 450 $north
set_input_delay {*}$core -min 0   $north

# ----------------------------------------------------------------------------
# East results
# ----------------------------------------------------------------------------

set results [get_ports res_*]
set_output_delay {*}$core -max 370 $results
set_output_delay {*}$core -min 0   $results

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set_input_delay  {*}$core -max 320 [get_ports scan_in*]
set_input_delay  {*}$core -min 0   [get_ports scan_in*]
set_output_delay {*}$core -max 370 [get_ports scan_out*]
set_output_delay {*}$core -min 0   [get_ports scan_out*]
