# -----------------------------------------------------------------------------
# finish.tcl
# Lane fill and final database, DEF and netlist
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
open_stage $build_dir/5_route.odb {SS FF}
set_propagated_clock [all_clocks]

# Fill: filler cells only, since decaps added after routing can break the
# spacing to wires
set fill_cells {}
foreach flavor $voltage_flavors {
  lappend fill_cells FILLERxp5_ASAP7_75t_$flavor FILLER_ASAP7_75t_$flavor
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Results
save_stage 6_final
write_verilog $build_dir/6_final.v
