# ----------------------------------------------------------------------------
# msl_top.func.sdc
# Top level, functional mode
# ----------------------------------------------------------------------------

# Units are ps and fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 678  [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 20 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk reg_clk}]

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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram7_2048x39}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram7_2048x39}]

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
set core     [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# ----------------------------------------------------------------------------
# West keys and slot marker (clk)
# ----------------------------------------------------------------------------

set keys [get_ports key*]
set_input_delay {*}$core -max 250 $keys
set_input_delay {*}$core -min 0   $keys

# ----------------------------------------------------------------------------
# East results (clk)
# ----------------------------------------------------------------------------

set results [get_ports res*]
set_output_delay {*}$core -max 300 $results
set_output_delay {*}$core -min 0   $results

# ----------------------------------------------------------------------------
# Lane write bus (clk)
# ----------------------------------------------------------------------------

# The engine loads the bus data at least two edges before it raises an enable
# and changes it only while both enables are low, and a lane uses its pin
# registers only behind a registered enable. The data lines into the lanes are
# therefore two-cycle paths. The enables stay single-cycle paths. An
# assertion in the engine's write registers checks the rule in every RTL run
# of the testbench.
set write_data [get_pins {u_lane*/wr_fold_table u_lane*/wr_fold_id[*] u_lane*/wr_fold_data[*]
                          u_lane*/wr_cuckoo_stash u_lane*/wr_cuckoo_way[*] u_lane*/wr_cuckoo_index[*]
                          u_lane*/wr_cuckoo_data[*]}]
set_multicycle_path -setup 2 -through $write_data
set_multicycle_path -hold  1 -through $write_data

# ----------------------------------------------------------------------------
# North register port (reg_clk)
# ----------------------------------------------------------------------------

set requests [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$register -max 2500 $requests
set_input_delay {*}$register -min 0    $requests

set answers [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register -max 2500 $answers
set_output_delay {*}$register -min 0    $answers

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chain 39 holds the top's reg_clk flops, chains 0 to 38 hold clk flops.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in  [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]

set_input_delay  {*}$core -max 250 $core_scan_in
set_input_delay  {*}$core -min 0   $core_scan_in
set_output_delay {*}$core -max 300 $core_scan_out
set_output_delay {*}$core -min 0   $core_scan_out

set_input_delay  {*}$register -max 250 [get_ports {scan_in[39]}]
set_input_delay  {*}$register -min 0   [get_ports {scan_in[39]}]
set_output_delay {*}$register -max 300 [get_ports {scan_out[39]}]
set_output_delay {*}$register -min 0   [get_ports {scan_out[39]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both resets are asynchronous at the pins and pass a two-flop synchronizer in
# their own domain. The wire to the first stage is bounded to one core period
# and has no hold check.
set_max_delay 678 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# ----------------------------------------------------------------------------
# Crossings between clk and reg_clk
# ----------------------------------------------------------------------------

# The clocks are asynchronous. The handshake bits pass synchronizers and the
# request and answer words are held stable while they are sampled, so every
# crossing is bounded to one core period and has no hold check.
set_max_delay 678 -ignore_clock_latency -from [get_clocks clk]     -to [get_clocks reg_clk]
set_max_delay 678 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]     -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
