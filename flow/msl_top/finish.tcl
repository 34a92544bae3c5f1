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

# Hold buffers of a port chain that may go. A chain keeps at least one
# buffer between the port and the logic: where route-stage repair has put
# hold buffers in the port buffer's place and the chain holds nothing else,
# the one that meets the port stays. Input chains start at the port, output
# chains end at it.
proc removable_holds {chain port} {
  set holds [lsearch -all -inline $chain hold*]
  if {[llength $holds] < [llength $chain]} { return $holds }
  set kept [expr {[get_property [get_ports $port] direction] eq "input" ? [lindex $chain 0] : [lindex $chain end]}]
  return [lsearch -all -inline -not -exact $holds $kept]
}

read_spef $build_dir/5_route.spef

# Arrival of a pin's rising clock edge in one scene, early or late (ps)
proc scene_arrival {pin scene side} {
  with_output_to_variable text [list report_arrival -scene $scene [sta::find_pin $pin]]
  if {![regexp {\^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} { return "" }
  return [expr {$side eq "early" ? $early : $late}]
}

# Threshold flavors of a cell, the same footprint and pins
proc flavor_of {master from to} {
  if {![string match *_ASAP7_75t_$from $master]} { return "" }
  set name [string range $master 0 end-[string length _ASAP7_75t_$from]]_ASAP7_75t_$to
  set cell [get_lib_cells -quiet */$name]
  return [expr {$cell eq "" ? "" : [lindex $cell 0]}]
}
proc faster_flavor {master} {
  foreach {slow fast} {R L L SL} {
    set cell [flavor_of $master $slow $fast]
    if {$cell ne ""} { return $cell }
  }
  return ""
}
proc slower_flavor {master} {
  foreach {fast slow} {SL L L R} {
    set cell [flavor_of $master $fast $slow]
    if {$cell ne ""} { return $cell }
  }
  return ""
}

# Flavor changes of the delay and trunk buffers ahead of a lane's clock pin,
# nearest first from the given pin of the chain, until the pin is within
# 2.5 ps of its aim: a faster one where the pin is late, a slower one where
# it is early. A flavor keeps the footprint and the wires. Returns the
# error left and the number of changes.
proc trim_lane_clock {name node load residual} {
  set swaps 0
  while {abs($residual) > 2.5} {
    set driver [pin_driver $node]
    if {$driver eq "" || ![string match ${name}_clock_* [$driver getName]]} { break }
    set buffer [$driver getName]
    set old [get_lib_cells -of_objects [get_cells $buffer]]
    set new [expr {$residual > 0 ? [faster_flavor [get_name $old]] : [slower_flavor [get_name $old]]}]
    if {$new ne ""} {
      set held [$driver isDoNotTouch]
      if {$held} { $driver setDoNotTouch 0 }
      set was [clock_arrival $load]
      replace_cell [get_cells $buffer] $new
      set change [expr {[clock_arrival $load] - $was}]
      if {abs($residual + $change) < abs($residual) - 0.5} {
        set residual [expr {$residual + $change}]
        incr swaps
      } else {
        replace_cell [get_cells $buffer] $old
      }
      if {$held} { $driver setDoNotTouch 1 }
    }
    set node [$driver findITerm A]
  }
  return [list $residual $swaps]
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

  # What is left of the error, less than half a delay buffer, goes by a
  # threshold flavor of the buffers ahead of the pin.
  set before_ff [scene_arrival $load FF late]
  lassign [trim_lane_clock $name $pin $load [expr {$arrival - $target}]] residual swaps
  if {$swaps > 0} {
    set gained($name) [expr {$gained($name) + $before_ff - [scene_arrival $load FF late]}]
  }
  utl::info FLW 319 [format "%s clock pin %+.1f ps from its aim at SS after %d flavor changes ahead of it." \
    $name $residual $swaps]
}

# SRAM clock pins on extracted wires
# The shadow and count macros were brought to their aims on global-route
# estimates, with delay buffers at the pin where they came early. Extraction
# can move a pin by more than the estimate said: in run 20's first trials
# the count macro took eight delay buffers at global route and came out
# 90 ps after the mean at SS, against an aim of +20 ps. A pin more than half
# a delay buffer late loses the delay buffers next to it, or next to its
# pin buffer, as a lane pin does.
set macro_late_buffers {}
set macro_mean [mean_register_arrival clk]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [list $shadow_master $count_master]} { continue }
  set name [$inst getName]
  set aim [expr {$macro_mean + [macro_offset $sram_clock_offsets $inst]}]
  set pin [$inst findITerm clk]
  set driver [pin_driver $pin]
  if {$driver ne "" && [string match sram_clock_pin_buffer* [$driver getName]]} {
    set pin [$driver findITerm A]
  }
  set arrival [clock_arrival $name/clk]
  set before $arrival
  set removed 0
  while {1} {
    set driver [pin_driver $pin]
    if {$driver eq "" || ![string match sram_clock_delay* [$driver getName]]} { break }
    set load [[$pin getInst] getName]/[[$pin getMTerm] getName]
    set delay [expr {[clock_arrival $load] - [clock_arrival [$driver getName]/A]}]
    if {$arrival - $aim < $delay / 2} { break }
    lappend macro_late_buffers [$driver getName]
    set arrival [expr {$arrival - $delay}]
    set pin [$driver findITerm A]
    incr removed
  }
  if {$removed > 0} {
    utl::info FLW 323 [format "%s clocked at %+.1f ps extracted, aim %+.1f ps: %d delay buffers out, %+.1f ps left." \
      $name [expr {$before - $macro_mean}] [expr {$aim - $macro_mean}] $removed [expr {$arrival - $aim}]]
  }
}

# Hold buffers of the port chains that the fast corner can spare, nearest
# the lane first; gains holds the fast-corner hold slack that a lane's
# inputs gain from changes not yet timed.
proc surplus_hold_buffers {guard gains} {
  set surplus {}
  foreach port [get_ports {key* scan_in*}] {
    set holds [removable_holds [port_buffer_chain [get_full_name $port]] [get_full_name $port]]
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

if {[llength $surplus] + [llength $early] + [llength $late_buffers] + [llength $macro_late_buffers] > 0} {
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
  foreach buffer [concat $late_buffers $macro_late_buffers] {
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
  hold_scan_output_reserve
  repair_on_extracted_routes 8 $platform_dir/rcx_patterns.rules $report_dir/6_final_drc.rpt {-slew_margin 20} 15
  release_scan_output_reserve
}

# Hold padding on the port chains
# The routed repair pads endpoints whose hold it judges narrow against
# coupling and variation. On the key chains that padding left 30 to 45 ps
# of fast-corner hold slack, each buffer of it costing about 33 ps at SS
# into the lanes, and on the result chains three hold buffers a port on
# average, up to 157 ps at SS from the lane pin to the port. The lane's port
# budgets leave the top 70 ps on each (plan section 13.3), which the lane
# port budget measure holds every placement to. On freshly extracted wires
# the surplus goes again on the chains into and out of the lanes, down to
# the port guard below, the buffers slowest at SS first, and the merged
# nets are routed once more, with no repair behind them.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_repair.spef
read_spef $build_dir/6_repair.spef

# Buffers with one load from a lane's output pin to a result or scan port,
# in signal order
proc result_buffer_chain {port} {
  set chain {}
  set net [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]]
  while {1} {
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 1} { break }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} { break }
    set cell [get_cells -of_objects $driver]
    if {![string match BUF* [get_property $cell ref_name]]} { break }
    set chain [linsert $chain 0 [get_full_name $cell]]
    set net [get_nets -of_objects [get_pins [get_full_name $cell]/A]]
  }
  return $chain
}
# Delay of a buffer, slowest edge at SS or fastest at FF (ps)
proc buffer_delay {buffer side} {
  set delays {}
  foreach edge {rise fall} {
    lappend delays [expr {[get_property [get_pins $buffer/Y] arrival_${side}_$edge] -
                          [get_property [get_pins $buffer/A] arrival_${side}_$edge]}]
  }
  return [expr {$side eq "max" ? max([lindex $delays 0], [lindex $delays 1]) : min([lindex $delays 0], [lindex $delays 1])}]
}
# A chain that ends or starts at a lane pin; the top's own scan chains are
# left as they are.
proc lane_chain {chain} {
  if {[llength $chain] == 0} { return 0 }
  foreach {buffer pin direction} [list [lindex $chain end] Y input [lindex $chain 0] A output] {
    foreach other [get_pins -of_objects [get_nets -of_objects [get_pins $buffer/$pin]] -filter "direction == $direction"] {
      if {[string match u_lane* [get_full_name $other]]} { return 1 }
    }
  }
  return 0
}
# Hold buffers of the port chains that the fast corner can spare, the
# slowest at SS first
proc surplus_chain_buffers {patterns chain_proc guard} {
  set surplus {}
  foreach port [get_ports $patterns] {
    set chain [$chain_proc [get_full_name $port]]
    if {![lane_chain $chain]} { continue }
    set holds [removable_holds $chain [get_full_name $port]]
    if {[llength $holds] == 0} { continue }
    set path [find_timing_paths -through $port -path_delay min -corner FF -group_path_count 1]
    if {[llength $path] == 0} { continue }
    set spare [expr {[get_property [lindex $path 0] slack] - $guard}]
    set order [lsort -real -decreasing -index 1 [lmap buffer $holds { list $buffer [buffer_delay $buffer max] }]]
    foreach entry $order {
      set buffer [lindex $entry 0]
      set delay [buffer_delay $buffer min]
      if {$delay > $spare} { continue }
      set spare [expr {$spare - $delay}]
      lappend surplus $buffer
    }
  }
  return $surplus
}
# Fast-corner hold slack that every port chain keeps (ps), above the 8 ps
# hold uncertainty of the constraints. Flat timing reads the lanes' hold at
# their key pins 10 to 15 ps easier than the top's timing does, and at their
# result pins about 6 ps harder (run 20), so the chains into the lanes keep
# 7 ps and those out of them 10 ps.
set input_guard  7.0
set output_guard 10.0
set padding [surplus_chain_buffers {key* scan_in*} port_buffer_chain $input_guard]
set result_padding [surplus_chain_buffers {res* scan_out*} result_buffer_chain $output_guard]
puts "Hold padding on key and scan input paths after the routed repair: [llength $padding]"
puts "Hold padding on result and scan output paths after the routed repair: [llength $result_padding]"
set padding [concat $padding $result_padding]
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

# Port chains against the lane budgets
# The lane's budgets leave the top 70 ps at SS from a key port to the lane
# pin and from a lane's result pin to the port (plan section 13.3), while
# the chains must keep their fast-corner hold. Some lane key pins carry 15
# to 18 fF of the lane's own wiring, and a BUFx2 takes up to 86 ps at SS
# into them; a hold buffer that drives a result port's 10 fF takes 58 ps.
# On freshly extracted wires, a chain slower than 55 ps at SS takes, one
# change at a time, the faster threshold flavor of one of its buffers, or
# the four-fold buffer where one drives the chain's load, choosing the
# change that gains the most at SS for each ps of fast-corner hold that it
# spends, while the hold slack keeps the guard. The resized buffers' nets
# are routed again; a flavor keeps its footprint and wires.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_repair.spef
read_spef $build_dir/6_repair.spef
proc port_slack {port delay corner} {
  set path [find_timing_paths -through $port -path_delay $delay -corner $corner -group_path_count 1]
  if {[llength $path] == 0} { return "" }
  return [get_property [lindex $path 0] slack]
}
proc pin_late {pin} {
  return [expr {max([get_property [get_pins $pin] arrival_max_rise], [get_property [get_pins $pin] arrival_max_fall])}]
}
# Faster masters for a buffer of a chain; the one that drives the chain's
# load may also take the four-fold size
proc faster_masters {buffer drives_load} {
  set master [get_property [get_cells $buffer] ref_name]
  set options {}
  set flavor [faster_flavor $master]
  if {$flavor ne ""} { lappend options $flavor }
  if {$drives_load && [regexp {^BUFx[23]f?_ASAP7_75t_(R|L|SL)$} $master -> suffix]} {
    set strong [get_lib_cells -quiet */BUFx4f_ASAP7_75t_$suffix]
    if {$strong ne ""} { lappend options [lindex $strong 0] }
  }
  return $options
}
set chain_target 45.0
set chain_limit  55.0
set tight_guard  5.0
set resized {}
set flavored 0
set chain_removals {}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_route -start_incremental
foreach port [get_ports {key* res* scan_in* scan_out*}] {
  set name [get_full_name $port]
  if {[string match key* $name] || [string match scan_in* $name]} {
    set port_guard $input_guard
    set chain [port_buffer_chain $name]
    if {![lane_chain $chain]} { continue }
    set load_pin [get_full_name [get_pins -of_objects [get_nets -of_objects [get_pins [lindex $chain end]/Y]] -filter "direction == input"]]
    set start_pin [lindex $chain 0]/A
    set end_pin $load_pin
  } else {
    set port_guard $output_guard
    set chain [result_buffer_chain $name]
    if {![lane_chain $chain]} { continue }
    set start_pin [get_full_name [get_pins -of_objects [get_nets -of_objects [get_pins [lindex $chain 0]/A]] -filter "direction == output"]]
    set end_pin [lindex $chain end]/Y
  }
  set flight [expr {[pin_late $end_pin] - [pin_late $start_pin]}]
  set hold [port_slack $port min FF]
  if {$hold eq ""} { continue }
  while {$flight > $chain_target} {
    set best {}
    set best_ratio 0.0
    foreach buffer $chain {
      set old [get_lib_cells -of_objects [get_cells $buffer]]
      foreach new [faster_masters $buffer [expr {$buffer eq [lindex $chain end]}]] {
        replace_cell [get_cells $buffer] $new
        set new_hold [port_slack $port min FF]
        set new_flight [expr {[pin_late $end_pin] - [pin_late $start_pin]}]
        replace_cell [get_cells $buffer] $old
        if {$new_hold eq "" || $new_hold < $port_guard} { continue }
        set gain [expr {$flight - $new_flight}]
        if {$gain < 1.0} { continue }
        set ratio [expr {$gain / max($hold - $new_hold, 0.5)}]
        if {$ratio > $best_ratio} {
          set best_ratio $ratio
          set best [list $buffer $new $new_hold $new_flight [get_name $old]]
        }
      }
    }
    if {$best eq "" && $port_guard > $tight_guard && $flight > $chain_limit && [string match key* $name]} {
      # A key chain still over the lane budget's share may spend its
      # fast-corner hold down to the tight guard, since flat timing reads
      # the lanes' key hold easier than the lane views do. In run 21 lane
      # 0's key_tag[5] kept 6.6 ps of hold and missed its budget by 4.7 ps;
      # with a guard of 3 ps sign-off read 0.4 ps of hold on lane 0's keys.
      set port_guard $tight_guard
      continue
    }
    if {$best eq ""} {
      # No faster master keeps the guard: a hold buffer goes where the
      # fast corner can spare its delay with 2 ps more, the slowest at SS
      # first; its nets are routed again below.
      set order [lsort -real -decreasing -index 1 [lmap buffer [removable_holds $chain $name] {
        list $buffer [buffer_delay $buffer max] }]]
      foreach entry $order {
        lassign $entry buffer delay
        if {$flight <= $chain_target} { break }
        set fast [buffer_delay $buffer min]
        if {$hold - $fast < $port_guard + 2.0} { continue }
        set hold [expr {$hold - $fast}]
        set flight [expr {$flight - $delay}]
        lappend chain_removals $buffer
      }
      break
    }
    lassign $best buffer new hold flight old_name
    replace_cell [get_cells $buffer] $new
    if {[regsub {_ASAP7_75t_.*$} $old_name ""] ne [regsub {_ASAP7_75t_.*$} [get_name $new] ""]} {
      lappend resized $buffer
    } else {
      incr flavored
    }
  }
}
set resized [lsort -unique $resized]
puts "Port chain buffers made stronger: [llength $resized], given a faster flavor: $flavored, removed: [llength $chain_removals]"
set touched {}
foreach buffer [concat $resized $chain_removals] {
  foreach pin {A Y} { lappend touched [get_full_name [get_nets -of_objects [get_pins $buffer/$pin]]] }
}
if {[llength $chain_removals] > 0} { remove_buffers [get_cells $chain_removals] }
detailed_placement
set block [ord::get_db_block]
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $report_dir/6_final_congestion.rpt
if {[llength $touched] > 0} {
  detailed_route -output_drc $report_dir/6_final_drc.rpt -verbose 1
}

# Lane clock pins on the final wires
# An early lane gets its delay buffers on estimates and is routed after
# them: in run 21 lane 2 came out 5 ps after the others, which moved the
# flat design's mean arrival and left lane 0's key_tag[5] 5.3 ps short of
# its budget. On the final extraction every lane pin is trimmed once more by
# flavors ahead of it, which need no wiring.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_repair.spef
read_spef $build_dir/6_repair.spef
set target [expr {[mean_register_arrival clk] - $insertion}]
foreach name $lane_names {
  set pin [[$block findInst $name] findITerm clk]
  set arrival [clock_arrival $name/clk]
  lassign [trim_lane_clock $name $pin $name/clk [expr {$arrival - $target}]] residual swaps
  utl::info FLW 336 [format "%s clock pin at %+.1f ps from its aim on the final wires, %+.1f ps after %d flavor changes." \
    $name [expr {$arrival - $target}] $residual $swaps]
}

# Top registers far from the mean clock arrival
# The tree builder leaves a lone register far from the others on a chain of
# buffers of its own. In run 21 the reset distribution registers in the lane
# channels were clocked 22 to 24 ps before the top's mean at SS and up to
# 30 ps before it at FF, where the lanes move the flat design's mean 5.6 ps
# later, so that u_reset.lane3_rst_n came 35.5 ps early in flat timing
# against the skew bound of 33.9 ps; their data paths keep over 200 ps of
# setup and 45 ps of hold slack. On the final wires such a register, more
# than 15 ps from the mean at either corner, takes slower or faster
# threshold flavors of the buffers that clock it alone, which need no
# wiring and move no other register.

# Mean arrival of a pin's rising clock edge in one scene (ps)
proc scene_clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene [sta::find_pin $pin]]
  if {![regexp {\^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} { return "" }
  return [expr {($early + $late) / 2}]
}
# Buffers that clock the given pin alone, nearest first
proc exclusive_clock_chain {iterm} {
  set chain {}
  while {1} {
    set loads 0
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isInputSignal]} { incr loads }
    }
    set driver [pin_driver $iterm]
    if {$loads != 1 || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { break }
    lappend chain $driver
    set iterm [$driver findITerm A]
  }
  return $chain
}
# Registers clocked from the port more than the bound from the mean
# arrival in any scene, on buffers of their own, get the slower or faster
# threshold flavor of those buffers, one at a time, each change the one that
# brings the worst scene's error down the most, until it is within 2.5 ps
# or no change helps. Returns the number of changes.
proc trim_register_clocks {port bound} {
  set scenes [lmap scene [sta::scenes] { $scene name }]
  set entries {}
  foreach scene $scenes { set sum($scene) 0.0 }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} { continue }
    if {[clock_port_of $inst] != $port} { continue }
    set pin [$inst getName]/CLK
    set arrivals [lmap scene $scenes { scene_clock_arrival $pin $scene }]
    if {"" in $arrivals} { continue }
    lappend entries [list $inst $arrivals]
    foreach scene $scenes arrival $arrivals { set sum($scene) [expr {$sum($scene) + $arrival}] }
  }
  foreach scene $scenes { set mean($scene) [expr {$sum($scene) / [llength $entries]}] }
  set changes 0
  set shared 0
  foreach entry $entries {
    lassign $entry inst arrivals
    set pin [$inst getName]/CLK
    set errors [lmap scene $scenes arrival $arrivals { expr {$arrival - $mean($scene)} }]
    set worst [tcl::mathfunc::max {*}[lmap e $errors { expr {abs($e)} }]]
    if {$worst <= $bound} { continue }
    set before $errors
    set chain [exclusive_clock_chain [$inst findITerm CLK]]
    if {[llength $chain] == 0} {
      incr shared
      continue
    }
    set swaps 0
    while {$worst > 2.5} {
      set early [expr {[tcl::mathop::+ {*}$errors] < 0}]
      set best {}
      foreach driver $chain {
        set cell [get_cells [$driver getName]]
        set old [get_lib_cells -of_objects $cell]
        set new [expr {$early ? [slower_flavor [get_name $old]] : [faster_flavor [get_name $old]]}]
        if {$new eq ""} { continue }
        set held [$driver isDoNotTouch]
        if {$held} { $driver setDoNotTouch 0 }
        replace_cell $cell $new
        set trial [lmap scene $scenes { expr {[scene_clock_arrival $pin $scene] - $mean($scene)} }]
        replace_cell $cell $old
        if {$held} { $driver setDoNotTouch 1 }
        set trial_worst [tcl::mathfunc::max {*}[lmap e $trial { expr {abs($e)} }]]
        if {$trial_worst < $worst - 0.5 && ($best eq "" || $trial_worst < [lindex $best 2])} {
          set best [list $driver $new $trial_worst $trial]
        }
      }
      if {$best eq ""} { break }
      lassign $best driver new worst errors
      set held [$driver isDoNotTouch]
      if {$held} { $driver setDoNotTouch 0 }
      replace_cell [get_cells [$driver getName]] $new
      if {$held} { $driver setDoNotTouch 1 }
      incr swaps
    }
    incr changes $swaps
    utl::info FLW 337 [format "%s clocked %s ps from the mean in %s, %s ps after %d flavor changes of the %d buffers that clock it alone." \
      [$inst getName] [join [lmap e $before { format %+.1f $e }] /] [join $scenes /] \
      [join [lmap e $errors { format %+.1f $e }] /] $swaps [llength $chain]]
  }
  utl::info FLW 338 "$shared registers more than $bound ps from the mean share their clock buffers with others and keep them."
  return $changes
}
puts "Flavor changes on the clocks of lone top registers: [trim_register_clocks clk 15.0]"

# Faster flavors on the key chains
# Flat timing reads every key into the lanes 10 to 13 ps later than the
# top's view of the lanes does (runs/r14). A key chain with less than 15 ps
# of setup slack takes the faster threshold flavor of its buffers, the
# slowest first, while its fast-corner hold keeps the guard of the hold
# buffers. A flavor has the same footprint and pins, so no wire changes.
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
      if {$hold < $input_guard} {
        replace_cell [get_cells $buffer] $old
        break
      }
      set setup [port_slack $port max SS]
      incr swapped
    }
  }
}
puts "Key chain buffers given a faster flavor: $swapped"

# Lane port budget ECO
# The chain passes above judge the port chains on the top's view of the
# lanes, in a session with both corners loaded. Flat timing of run 24's
# finished top read six chains into lane 0 and one out of lane 2 over the
# lane port budgets at SS (plan section 13.3), by up to 5.9 ps
# (key0_src[85]), and three more within 1.5 ps, while the sign-off command
# kept 5.7 to 68 ps of fast-corner hold on them, where this stage's session
# reads up to 3.5 ps less. This scripted ECO on the routed database gives
# those chains the faster flavor of named buffers (the same footprint and
# wires), and takes a hold buffer out of two chains with hold to spare, whose
# nets are routed again. The changes were chosen on run 24's finished top
# from flat timing and sign-off; after them the sign-off command reads 0.4 ps
# of fast-corner hold at key0_grp[56], whose hold buffer went, and 2.8 to
# 5.6 ps at the other changed key and scan ports. An instance that is missing
# or has another master stops the stage, since another layout needs its own
# choice.
set budget_flavors {
  hold6384  BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
  hold16721 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L
  input1182 BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L
  hold6274  BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L
  input1168 BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L
  hold6257  BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L
  hold19471 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
  hold6260  BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L
  hold6270  BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L
}
set budget_removals {
  hold16913 BUFx4_ASAP7_75t_SL
  hold6226  BUFx2_ASAP7_75t_SL
}
proc budget_instance {name master} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 341 "Budget ECO: instance $name is missing." }
  if {[[$inst getMaster] getName] ne $master} {
    utl::error FLW 342 "Budget ECO: $name is [[$inst getMaster] getName], not $master."
  }
  return $inst
}
foreach {name master new} $budget_flavors {
  budget_instance $name $master
  replace_cell [get_cells $name] [lindex [get_lib_cells */$new] 0]
}
set touched {}
foreach {name master} $budget_removals {
  budget_instance $name $master
  foreach pin {A Y} { lappend touched [get_full_name [get_nets -of_objects [get_pins $name/$pin]]] }
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_route -start_incremental
remove_buffers [get_cells [dict keys $budget_removals]]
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
puts "Budget ECO: [expr {[llength $budget_flavors] / 3}] faster flavors, [expr {[llength $budget_removals] / 2}] hold buffers removed"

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
