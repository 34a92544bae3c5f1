# -----------------------------------------------------------------------------
# setup.tcl
# Top level settings
# -----------------------------------------------------------------------------

set block_name msl_top
set flow_dir   [file normalize [file join [file dirname [info script]] ..]]
set repo_dir   [file dirname $flow_dir]

source $flow_dir/lib/platform.tcl
source $flow_dir/lib/stage.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/taps.tcl
source $flow_dir/lib/clock.tcl
source $flow_dir/lib/lane_clocks.tcl
source [expr {[info exists ::env(PNR_HOOKS)] ? $::env(PNR_HOOKS) : "$repo_dir/tools/pnr_hooks.tcl"}]

set_thread_count 6

# Files
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) != ""} { return $::env($name) }
  return $default
}
set build_dir  [setting BLOCK_BUILD $repo_dir/build/$block_name]
set report_dir $build_dir/reports
set netlist    [setting NETLIST $build_dir/1_synth.v]
set sdc_file   [setting SDC_FILE $repo_dir/constraints/$block_name.func.sdc]
set lane_views [setting LANE_VIEWS [file dirname $build_dir]/msl_lane/views]
file mkdir $report_dir

# Macros and the lane
set macros        {fakeram7_256x256 fakeram7_2048x39}
set shadow_master fakeram7_256x256
set count_master  fakeram7_2048x39
set lane_master   msl_lane
set block_views   [list $lane_views/msl_lane.lef $lane_views/msl_lane_SS.lib]
set lane_names    {u_lane0 u_lane1 u_lane2 u_lane3}

# SRAM clock aims against the mean register arrival (ps), by instance
# pattern or master; the clock and route steps both use them.
set sram_clock_offsets {*u_cuckoo.*u_shadow* 20 *u_count* 20 fakeram7_256x256 10}

# Floorplan (um). Each shadow channel takes 2 x 525 macro pins; at 20 um the
# router left shorts on M6 over the pins' edge.
set target_utilization 0.63
set core_margin        0.54
set band_height        175.0
set lane_channel       12.0
set edge_strip         16.0
set macro_halo         2.0
set lane_halo          2.0
set channel_width      30.0
set macro_gap          0.48
set engine_share       0.67

# Shadow roles from instance paths: {table way}; pair 0 holds the fold
# shadows, pair 1 the cuckoo shadows, way 0 north in each column.
set shadow_role_pattern {u_engine\.u_(source|group|cuckoo)\.g_way\[(\d)\]\.}
set shadow_columns      {source 0 group 1 cuckoo 2}

# Layers
set signal_layers {M2 M7}
set clock_layers  {M4 M7}
set pin_layer_horizontal M4
set pin_layer_vertical   M5

# Scan: the lanes own chains 0 to 31, reg_clk flops get a chain of their own
set scan_chains      {clk {32 33 34 35 36 37 38} reg_clk {39}}
set first_stage_name *stage1*

# Reserves of the top's own scan outputs (chains 32 to 38, clk). Their
# output budgets count from the clock's mean arrival. In the top's own
# timing that is a top register, whose tree the launching register shares;
# in flat timing it is a lane register, which shares only the root, so the
# launch and the reference carry their whole variation. In the first trials
# of run 20 flat timing read these ports 14 to 38 ps worse in hold at FF
# and about 35 ps worse in setup at SS than the top's timing did
# (scan_out[35]: 37.2 ps against -1.1 ps in hold; scan_out[34]: 24.4 ps
# against -11.0 ps in setup). While repair runs, these ports carry both
# reserves in their output delays, and the constraints are read again
# before the stage reports.
set scan_output_setup_reserve 45.0
set scan_output_hold_reserve  35.0
proc own_scan_outputs {} {
  global scan_chains
  set ports {}
  foreach chain [dict get $scan_chains clk] { lappend ports "scan_out\[$chain\]" }
  return [get_ports $ports]
}
proc hold_scan_output_reserve {} {
  global scan_output_setup_reserve scan_output_hold_reserve sdc_file
  set channel [open $sdc_file]
  set text [read $channel]
  close $channel
  if {![regexp -line {^set_output_delay +\{\*\}\$core +-max +([0-9.]+) +\$core_scan_out} $text -> budget]} {
    utl::error FLW 335 "No output delay of the scan outputs in $sdc_file."
  }
  set ports [own_scan_outputs]
  set reference [at_mean_arrival clk]
  set_output_delay {*}$reference -max [expr {$budget + $scan_output_setup_reserve}] $ports
  set_output_delay {*}$reference -min [expr {-$scan_output_hold_reserve}] $ports
  utl::info FLW 334 "[llength $ports] scan outputs of the top's own chains keep $scan_output_setup_reserve ps of setup and $scan_output_hold_reserve ps of hold in hand."
}
proc release_scan_output_reserve {} {
  global sdc_file
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
}

# Register stages by capturing pins, for the timing reports
set pipeline_stages {
  lanes   {u_lane*/*}
  engine  {u_engine.*/D u_engine.*u_macro/*_in*}
  regport {u_reg_*/D}
  reset   {u_reset.*/D}
}
