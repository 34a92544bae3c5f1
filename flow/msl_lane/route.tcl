# -----------------------------------------------------------------------------
# route.tcl
# Lane global and detailed route, timing repair on routes
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
open_stage $build_dir/4_cts.odb {SS FF}
set_propagated_clock [all_clocks]

# Global route
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_route -congestion_report_file $report_dir/5_1_grt_congestion.rpt
estimate_parasitics -global_routing

# SRAM clock pins back onto their aims with routed wires
align_macro_clocks [list $fold_master $cuckoo_master] $sram_clock_offsets clk BUFx4f_ASAP7_75t_L
detailed_placement
global_route -congestion_report_file $report_dir/5_1_grt_congestion.rpt
estimate_parasitics -global_routing

# Repair on routed estimates, then route the changes again. Under case
# analysis scan_en's tree carries no transition, so its slews are repaired
# first with the enable free.
unset_case_analysis [get_ports scan_en]
repair_design_all -slew_margin 25
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
hold_stage_reserves
repair_design_all -slew_margin 20
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_route -congestion_report_file $report_dir/5_1_grt_congestion.rpt
estimate_parasitics -global_routing
release_stage_reserves
report_stage_timing 5_1_grt
save_stage 5_1_grt

# Detailed route, then repair on extracted wires with routing of each round
detailed_route -output_drc $report_dir/5_route_drc.rpt -verbose 1
hold_stage_reserves
repair_on_extracted_routes 8 $platform_dir/rcx_patterns.rules $report_dir/5_route_drc.rpt {-slew_margin 40}
save_stage 5_route
release_stage_reserves

# Timing on extracted wires; the database is saved first, since extraction
# drops the router's patches.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_route.spef
read_spef $build_dir/5_route.spef
report_stage_timing 5_route
