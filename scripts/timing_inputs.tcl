# -----------------------------------------------------------------------------
# timing_inputs.tcl
# Netlist and parasitics of one saved stage
# -----------------------------------------------------------------------------

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/lib/platform.tcl

set block_name $::env(INPUT_BLOCK)
set stage_db   $::env(INPUT_DB)
set netlist    $::env(INPUT_NETLIST)
set spef       $::env(INPUT_SPEF)
set sdc_file   $::env(INPUT_SDC)
set macros     $::env(INPUT_MACROS)
set views      $::env(INPUT_VIEWS)
set_thread_count $::env(INPUT_THREADS)

foreach path [list $stage_db $sdc_file {*}$views] {
  if {![file exists $path]} {
    puts "FAIL timing inputs of $block_name: $path is missing"
    exit 1
  }
}

read_timing SS $macros
foreach lib $views { read_liberty $lib }
read_db $stage_db
write_verilog $netlist

# A stage saved behind the tree has propagated clocks. Parasitics are taken
# from the stage's own extraction where there is one; a routed stage without
# one is extracted here, and an earlier stage is estimated from its global
# routes or its placement and written out in the same format.
set stage [file rootname [file tail $stage_db]]
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
read_sdc $sdc_file
set_wire_values
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

set extracted [file rootname $stage_db].spef
if {[file exists $extracted]} {
  set spef $extracted
  set source extracted
} elseif {$stage in {5_route 6_final}} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  set source extracted
} elseif {[string match 5_* $stage]} {
  estimate_parasitics -global_routing -spef_file $spef
  set source "estimated from global routes"
} else {
  estimate_parasitics -placement -spef_file $spef
  set source "estimated from placement"
}

# The flat timing session reads the file named here.
set summary [open $::env(INPUT_SUMMARY) w]
puts $summary [list $block_name $stage $spef $source]
close $summary
puts "$block_name $stage: netlist $netlist, parasitics $source"
