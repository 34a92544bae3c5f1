# -----------------------------------------------------------------------------
# views.tcl
# Lane abstract and timing model for the top
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set source [setting VIEW_SOURCE 3_place]
set corner [setting VIEW_CORNER SS]
set view_dir $build_dir/views
file mkdir $view_dir

read_physical $macros
read_timing $corner $macros
read_db $build_dir/$source.odb

# The timing model would count the ports' driving cell into every arc, so
# the constraints are read without it.
set original [open $sdc_file]
set filtered [open $view_dir/$block_name.views.sdc w]
foreach line [split [read $original] \n] {
  if {![string match "set_driving_cell*" [string trim $line]]} { puts $filtered $line }
}
close $original
close $filtered
# Behind the tree the clock is propagated, and routed wires are extracted.
set built [expr {[string index $source 0] >= 4}]
set ::clock_tree_built $built
read_sdc $view_dir/$block_name.views.sdc
set_wire_values
if {$built} { set_propagated_clock [all_clocks] }
if {[file exists $build_dir/$source.spef]} {
  read_spef $build_dir/$source.spef
} else {
  estimate_parasitics -placement
}

# Abstract: every layer that the lane uses is blocked over the whole lane, so
# the top crosses it on M7 alone.
if {$corner == "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$block_name.lef
}
write_timing_model -library_name ${block_name}_$corner $view_dir/${block_name}_$corner.lib

# Mean clock arrival at the registers from the clock pin, which the top
# aims its lane clock pins with; the model's shortest and longest tree
# paths include the SRAMs, which are clocked early on purpose.
if {$built} {
  set sum 0.0
  set registers 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} { continue }
    set arrival [clock_arrival [$inst getName]/CLK]
    if {$arrival == ""} { continue }
    set sum [expr {$sum + $arrival}]
    incr registers
  }
  set channel [open $view_dir/${block_name}_$corner.insertion w]
  puts $channel [format "%.1f" [expr {$sum / $registers}]]
  close $channel
}
