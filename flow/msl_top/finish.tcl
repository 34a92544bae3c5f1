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

# Arrival of a pin's rising clock edge in one scene, early or late (ps)
proc scene_arrival {pin scene side} {
  with_output_to_variable text [list report_arrival -scene $scene [sta::find_pin $pin]]
  if {![regexp {\^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} { return "" }
  return [expr {$side eq "early" ? $early : $late}]
}

# Lane clock pins on extracted wires
# The pins were aligned on global-route estimates, and extraction moved them
# by up to 30 ps against the top's registers. A late lane leaves the flat
# design's mean arrival, which its registers dominate, later than the top's
# own, so that the keys reach the lanes later in flat timing than at the top
# and the lane port budgets miss; an early lane captures its keys early. A
# pin more than half a delay buffer late loses the delay buffers next to it,
# and one as early gets buffers. The fast-corner move of each late pin is
# kept, since the hold slack of the lane's inputs grows by as much.
set insertion [lane_insertion $lane_views SS]
set target [expr {[mean_register_arrival clk] - $insertion}]
foreach name $lane_names { set extracted($name) [clock_arrival $name/clk] }
set early {}
set late_buffers {}
set block [ord::get_db_block]
foreach name $lane_names {
  utl::info FLW 317 [format "%s clock pin at %.1f ps extracted, aim %.1f ps." $name $extracted($name) $target]
  set gained($name) 0.0
  if {$target - $extracted($name) > 9.0} { lappend early $name; continue }
  set pin [[$block findInst $name] findITerm clk]
  set load $name/clk
  set arrival $extracted($name)
  set removed 0
  while {1} {
    set driver [pin_driver $pin]
    if {$driver eq "" || ![string match ${name}_clock_delay* [$driver getName]]} { break }
    set input [$driver getName]/A
    set delay [expr {$arrival - [clock_arrival $input]}]
    if {$arrival - $target < $delay / 2} { break }
    lappend late_buffers [$driver getName]
    set arrival [expr {$arrival - $delay}]
    set pin [$driver findITerm A]
    set load $input
    incr removed
  }
  if {$removed > 0} {
    set gained($name) [expr {[scene_arrival $name/clk FF late] - [scene_arrival $load FF late]}]
  }
  utl::info FLW 318 [format "%s clock pin late: %d delay buffers out, %.1f ps at SS, %.1f ps more hold at FF." \
    $name $removed [expr {$extracted($name) - $arrival}] $gained($name)]
}

# Hold buffers of the port chains that the fast corner can spare, nearest
# the lane first; gains holds the fast-corner hold slack that a lane's
# inputs gain from changes not yet timed.
proc surplus_hold_buffers {guard gains} {
  set surplus {}
  foreach port [get_ports {key* scan_in*}] {
    set holds [lsearch -all -inline [port_buffer_chain [get_full_name $port]] hold*]
    if {[llength $holds] == 0} { continue }
    set path [find_timing_paths -through $port -path_delay min -corner FF -group_path_count 1]
    if {[llength $path] == 0} { continue }
    set spare [expr {[get_property [lindex $path 0] slack] - $guard}]
    set sink [get_full_name [get_cells -of_objects [get_property [lindex $path 0] endpoint]]]
    if {[dict exists $gains $sink]} { set spare [expr {$spare + [dict get $gains $sink]}] }
    foreach buffer [lreverse $holds] {
      set delay [expr {[get_property [get_pins $buffer/Y] arrival_min_fall] -
                       [get_property [get_pins $buffer/A] arrival_min_fall]}]
      if {$delay > $spare} { break }
      set spare [expr {$spare - $delay}]
      lappend surplus $buffer
    }
  }
  return $surplus
}

set gains {}
foreach name $lane_names { dict set gains $name $gained($name) }
set surplus [surplus_hold_buffers 18.0 $gains]
puts "Surplus hold buffers on port paths: [llength $surplus]"

if {[llength $surplus] + [llength $early] + [llength $late_buffers] > 0} {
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
  foreach buffer $late_buffers {
    set inst [$block findInst $buffer]
    lappend touched [[[$inst findITerm A] getNet] getName]
    remove_clock_delay $inst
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
  # Flat timing reads every key into the lanes 10 to 13 ps later than the
  # top's view of the lanes does (runs/r14), so setup is repaired to 15 ps;
  # only paths into the lanes lie below that.
  repair_on_extracted_routes 8 $platform_dir/rcx_patterns.rules $report_dir/6_final_drc.rpt {-slew_margin 20} 15
}

# Hold padding on the port chains
# The routed repair pads endpoints whose hold it judges narrow against
# coupling and variation, and on the key chains that padding left 30 to 45
# ps of fast-corner hold slack, each buffer of it costing about 33 ps at SS
# into the lanes, where flat timing comes out about 10 ps worse than the
# top's view of the lanes. On freshly extracted wires the surplus goes again
# with the same guard, and the merged nets are routed once more, with no
# repair behind them.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_repair.spef
read_spef $build_dir/6_repair.spef
set padding [surplus_hold_buffers 18.0 {}]
puts "Hold padding on port paths after the routed repair: [llength $padding]"
if {[llength $padding] > 0} {
  set touched {}
  foreach buffer $padding {
    foreach pin {A Y} { lappend touched [get_full_name [get_nets -of_objects [get_pins $buffer/$pin]]] }
  }
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_global_routing_layer_adjustment [join $signal_layers -] 0.25
  global_route -start_incremental
  remove_buffers [get_cells $padding]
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
}

# Faster flavors on the key chains
# Flat timing reads every key into the lanes 10 to 13 ps later than the
# top's view of the lanes does (runs/r14). A key chain with less than 15 ps
# of setup slack takes the faster threshold flavor of its buffers, the
# slowest first, while its fast-corner hold keeps the guard of the hold
# buffers. A flavor has the same footprint and pins, so no wire changes.
proc faster_flavor {master} {
  foreach {slow fast} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$slow $master]} {
      set name [string range $master 0 end-[string length $slow]]$fast
      set cell [get_lib_cells -quiet */$name]
      if {$cell ne ""} { return [lindex $cell 0] }
    }
  }
  return ""
}
proc port_slack {port delay corner} {
  set path [find_timing_paths -through $port -path_delay $delay -corner $corner -group_path_count 1]
  if {[llength $path] == 0} { return "" }
  return [get_property [lindex $path 0] slack]
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_repair.spef
read_spef $build_dir/6_repair.spef
set swapped 0
foreach port [get_ports key*] {
  set setup [port_slack $port max SS]
  if {$setup eq "" || $setup >= 15.0} { continue }
  set chain [port_buffer_chain [get_full_name $port]]
  set delays {}
  foreach buffer $chain {
    lappend delays [list $buffer [expr {[get_property [get_pins $buffer/Y] arrival_max_rise] -
                                         [get_property [get_pins $buffer/A] arrival_max_rise]}]]
  }
  foreach entry [lsort -real -decreasing -index 1 $delays] {
    set buffer [lindex $entry 0]
    while {$setup < 15.0} {
      set old [get_lib_cells -of_objects [get_cells $buffer]]
      set new [faster_flavor [get_name $old]]
      if {$new eq ""} { break }
      replace_cell [get_cells $buffer] $new
      set hold [port_slack $port min FF]
      if {$hold < 18.0} {
        replace_cell [get_cells $buffer] $old
        break
      }
      set setup [port_slack $port max SS]
      incr swapped
    }
  }
}
puts "Key chain buffers given a faster flavor: $swapped"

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
