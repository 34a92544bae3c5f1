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

# Register stages by capturing pins, for the timing reports
set pipeline_stages {
  lanes   {u_lane*/*}
  engine  {u_engine.*/D u_engine.*u_macro/*_in*}
  regport {u_reg_*/D}
  reset   {u_reset.*/D}
}
