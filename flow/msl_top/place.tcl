# -----------------------------------------------------------------------------
# place.tcl
# Top placement, scan stitching and design repair
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
open_stage $build_dir/2_floorplan.odb

# Global placement
set place_density 0.60
global_placement -timing_driven -density $place_density

# Scan chains by location
stitch_scan_chains $scan_chains $first_stage_name $report_dir/scan_chains.rpt

# Repair and legalization
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# Results
save_stage 3_place
estimate_parasitics -placement
report_stage_timing 3_place
report_design_area
