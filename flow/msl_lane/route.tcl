# -----------------------------------------------------------------------------
# route.tcl
# Lane global route, timing on routed estimates
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
open_stage $build_dir/4_cts.odb {SS FF}
set_propagated_clock [all_clocks]

# Global route
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_route -congestion_report_file $report_dir/5_1_grt_congestion.rpt

# Timing on the routes
estimate_parasitics -global_routing
report_stage_timing 5_1_grt
save_stage 5_1_grt
