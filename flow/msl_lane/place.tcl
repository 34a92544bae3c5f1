# -----------------------------------------------------------------------------
# place.tcl
# Lane placement, scan stitching and design repair
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
open_stage $build_dir/2_floorplan.odb

# Global placement
set place_density 0.60
global_placement -timing_driven -density $place_density

# The legalizer reads a partial blockage as a full one and would empty the
# cuckoo channels, so the blockages steer global placement only.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Scan chains by location
stitch_scan_chains $scan_chains $first_stage_name $report_dir/scan_chains.rpt

# Repair and legalization. scan_en is held by case analysis in both modes,
# and its net would keep all its loads without a repair that takes such ports.
estimate_parasitics -placement
repair_design_all -slew_margin 20
buffer_bare_ports {clk} BUFx4f_ASAP7_75t_L
detailed_placement
optimize_mirroring
check_placement -verbose

# Results
save_stage 3_place
estimate_parasitics -placement
report_stage_timing 3_place
report_design_area
