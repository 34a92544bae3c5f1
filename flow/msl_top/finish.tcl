# -----------------------------------------------------------------------------
# finish.tcl
# Top fill and final database, DEF and netlist
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
open_stage $build_dir/5_route.odb {SS FF}
set_propagated_clock [all_clocks]

# Surplus hold buffers on the port paths
# Hold repair on estimated wires leaves the key and scan inputs with more hold
# buffers than the extracted fast corner needs. Each costs about 30 ps at SS,
# where the flat timing and the lane port budgets are short. The buffers of a
# port's chain go, nearest the lane first, while its extracted fast-corner
# hold slack keeps the hold margin and 10 ps more, since routing the merged
# nets again moves it by up to 6 ps. The merged nets are routed
# again, and the repair on extracted wires runs once more behind them.
proc port_buffer_chain {port} {
  set chain {}
  set net [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]]
  while {1} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] != 1} { break }
    set cell [get_cells -of_objects $loads]
    if {![string match BUF* [get_property $cell ref_name]]} { break }
    lappend chain [get_full_name $cell]
    set net [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]
  }
  return $chain
}

read_spef $build_dir/5_route.spef
set surplus {}
foreach port [get_ports {key* scan_in*}] {
  set holds [lsearch -all -inline [port_buffer_chain [get_full_name $port]] hold*]
  if {[llength $holds] == 0} { continue }
  set path [find_timing_paths -through $port -path_delay min -corner FF -group_path_count 1]
  if {[llength $path] == 0} { continue }
  set spare [expr {[get_property [lindex $path 0] slack] - 18.0}]
  foreach buffer [lreverse $holds] {
    set delay [expr {[get_property [get_pins $buffer/Y] arrival_min_fall] -
                     [get_property [get_pins $buffer/A] arrival_min_fall]}]
    if {$delay > $spare} { break }
    set spare [expr {$spare - $delay}]
    lappend surplus $buffer
  }
}
puts "Surplus hold buffers on port paths: [llength $surplus]"

# Lane clock pins on extracted wires
# The pins were aligned on global-route estimates, and extraction moved them
# by up to 25 ps. An early lane captures its keys early against the top's
# port budgets, so a pin more than half a delay buffer early gets buffers.
set insertion [lane_insertion $lane_views SS]
set target [expr {[mean_register_arrival clk] - $insertion}]
foreach name $lane_names { set extracted($name) [clock_arrival $name/clk] }
set early {}
foreach name $lane_names {
  utl::info FLW 317 [format "%s clock pin at %.1f ps extracted, aim %.1f ps." $name $extracted($name) $target]
  if {$target - $extracted($name) > 9.0} { lappend early $name }
}

if {[llength $surplus] + [llength $early] > 0} {
  set touched {}
  foreach buffer $surplus {
    foreach pin {A Y} { lappend touched [get_full_name [get_nets -of_objects [get_pins $buffer/$pin]]] }
  }
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_global_routing_layer_adjustment [join $signal_layers -] 0.25
  global_route -start_incremental
  if {[llength $surplus] > 0} {
    remove_buffers [get_cells $surplus]
  }
  set trunks [get_cells *_clock_trunk*]
  unset_dont_touch $trunks
  estimate_parasitics -placement
  foreach name $early {
    set aim [expr {$target - ($extracted($name) - [clock_arrival $name/clk])}]
    set before [get_cells -quiet ${name}_clock_delay*]
    delay_lane_clocks [list $name] $insertion clk BUFx4f_ASAP7_75t_L $aim
    foreach buffer [get_cells -quiet ${name}_clock_delay*] {
      if {[lsearch -exact $before $buffer] >= 0} { continue }
      foreach pin {A Y} { lappend touched [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/$pin]]] }
    }
  }
  set_dont_touch $trunks
  detailed_placement
  set block [ord::get_db_block]
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental -congestion_report_file $report_dir/6_final_congestion.rpt
  detailed_route -output_drc $report_dir/6_final_drc.rpt -verbose 1
  repair_on_extracted_routes 8 $platform_dir/rcx_patterns.rules $report_dir/6_final_drc.rpt {-slew_margin 20}
}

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

# Timing on extracted wires; the database is saved first, since extraction
# drops the router's patches.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
report_stage_timing 6_final
