# -----------------------------------------------------------------------------
# views.tcl
# Top abstract and timing model for the chip
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set corner   [setting VIEW_CORNER SS]
set view_dir [setting VIEW_DIR $build_dir/views]
file mkdir $view_dir

# One corner in this session, the lanes by their views at the same corner
read_physical $macros
read_timing $corner $macros
read_lef $lane_views/msl_lane.lef
read_liberty $lane_views/msl_lane_$corner.lib
read_db $build_dir/6_final.odb

# The timing model would count the ports' driving cell into every arc, so
# the constraints are read without it.
set original [open $sdc_file]
set filtered [open $view_dir/$block_name.views.sdc w]
foreach line [split [read $original] \n] {
  if {![string match "set_driving_cell*" [string trim $line]]} { puts $filtered $line }
}
close $original
close $filtered
set ::clock_tree_built 1
read_sdc $view_dir/$block_name.views.sdc
set_wire_values
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef

# Abstract: every layer that the top uses is blocked over the whole die.
if {$corner == "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$block_name.lef
}
write_timing_model -library_name ${block_name}_$corner $view_dir/${block_name}_$corner.lib
