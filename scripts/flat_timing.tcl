# -----------------------------------------------------------------------------
# flat_timing.tcl
# Setup and hold across the top and its lanes
# -----------------------------------------------------------------------------

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/lib/platform.tcl

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set lanes  {u_lane0 u_lane1 u_lane2 u_lane3}
# The open timer takes its thread count on the command line.
if {[info commands set_thread_count] ne ""} { set_thread_count $::env(FLAT_THREADS) }

proc fail {message} {
  puts "FAIL flat timing $::mode $::corner: $message"
  exit 1
}

# Each level's netlist and the parasitics written beside it
proc level_inputs {summary} {
  if {![file exists $summary]} { fail "$summary is missing" }
  set handle [open $summary]
  lassign [read $handle] block stage spef source
  close $handle
  if {![file exists $spef]} { fail "$spef is missing" }
  return [list $stage $spef $source]
}
lassign [level_inputs $::env(FLAT_LANE_INPUTS)] lane_stage lane_spef lane_source
lassign [level_inputs $::env(FLAT_TOP_INPUTS)]  top_stage  top_spef  top_source
foreach path [list $::env(FLAT_LANE_NETLIST) $::env(FLAT_TOP_NETLIST) $::env(FLAT_SDC)] {
  if {![file exists $path]} { fail "$path is missing" }
}

puts "Flat timing of msl_top, mode $mode, corner $corner"
puts "  lane  $lane_stage, parasitics $lane_source ($lane_spef), read once for each of [llength $lanes] copies"
puts "  top   $top_stage, parasitics $top_source ($top_spef)"
puts "  ASAP7 has one set of extraction rules, so the slow (max RC) and fast (min RC) corners read the same files."
set final [expr {$lane_source eq "extracted" && $top_source eq "extracted"}]
foreach {level source} [list lane $lane_source top $top_source] {
  if {$source ne "extracted"} {
    puts "NOTE: the $level is not routed yet. Its wires are estimated, so these figures are not the final ones."
  }
}
if {[string index $top_stage 0] < 4} {
  puts "NOTE: the top has no clock tree yet, so its clock reaches every sink through one unbuffered net."
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

# The lane's timing model must stay unread: the lane netlist defines msl_lane.
set lane_macros {fakeram_256x128 fakeram_256x64}
set top_macros  {fakeram7_256x256 fakeram7_2048x39}
read_timing $corner [concat $lane_macros $top_macros]
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design msl_top
foreach lane $lanes {
  if {[get_cells -quiet $lane] eq ""} { fail "instance $lane is missing" }
}

read_spef $top_spef
foreach lane $lanes {
  read_spef -path $lane $lane_spef
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The top's constraints derate only its own SRAMs. The lanes' SRAM views are
# typical only as well, so they get the lane constraints' 10%.
set lane_sram_cells [get_lib_cells [lmap name $lane_macros {string cat */ $name}]]
set_timing_derate -early 0.90 -cell_delay $lane_sram_cells
set_timing_derate -late  1.10 -cell_delay $lane_sram_cells

# Port loads set after the top's parasitics are timed only once they are read again.
read_spef $top_spef

# -----------------------------------------------------------------------------
# Annotation
# -----------------------------------------------------------------------------

# A driver without parasitics is counted unless it drives nothing (unused
# SRAM read bits, tie cells of unused inputs). In routed files every other
# net must be annotated, or the timing below is not the layout's; it is still
# reported, and the run fails at the end.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq ""} continue
  if {[string match Found* $name]} {
    puts $name
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  if {$pin eq ""} { fail "unparsed annotation line: $line" }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $outputs] > 0} { lappend missing $name }
}
puts "Pins of loaded nets without full parasitics: [llength $missing]"
foreach name [lrange $missing 0 19] { puts "  $name" }
set failures 0
if {$final && [llength $missing] > 0} {
  puts "FAIL flat annotation $mode $corner: [llength $missing] pins of loaded nets lack parasitics in routed files"
  incr failures
}

# -----------------------------------------------------------------------------
# Path groups
# -----------------------------------------------------------------------------

# Start and end points by level: registers, latches and SRAMs, and the top's ports
set lane_points {}
set top_points  {}
foreach cell [lsort -unique [concat [all_registers -cells] \
                [get_cells -hierarchical -filter "ref_name =~ fakeram*"]]] {
  if {[string match u_lane* [get_full_name $cell]]} {
    lappend lane_points $cell
  } else {
    lappend top_points $cell
  }
}
set top_starts [concat $top_points [all_inputs -no_clocks]]
set top_ends   [concat $top_points [all_outputs]]
puts "Sequential cells: [llength $lane_points] in the lanes, [llength $top_points] in the top"

set groups [list \
  top_internal $top_starts  $top_ends \
  top_to_lane  $top_starts  $lane_points \
  lane_to_top  $lane_points $top_ends \
  inside_lanes $lane_points $lane_points]

foreach {check delay} {setup max hold min} {
  puts ""
  puts "================================================================"
  puts "$check, $mode, $corner"
  puts "================================================================"
  foreach {group starts ends} $groups {
    set paths [find_timing_paths -path_delay $delay -from $starts -to $ends \
                 -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    # Every group holds paths in this design, so an empty one means that
    # the netlists or the constraints lost them.
    if {[llength $paths] == 0} {
      puts "FIGURE flat_${check}_${group}_${mode}_${corner}_ps none"
      puts "FAIL flat $check $group $mode $corner: no constrained path"
      incr failures
      continue
    }
    set worst [get_property [lindex $paths 0] slack]
    foreach path $paths {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    set worst [format %.1f $worst]
    set verdict [expr {$worst < 0 ? "FAIL" : "PASS"}]
    if {$worst < 0} { incr failures }
    puts "FIGURE flat_${check}_${group}_${mode}_${corner}_ps $worst"
    puts "$verdict flat $check $group $mode $corner: worst slack $worst ps"
    report_checks -path_delay $delay -from $starts -to $ends -group_path_count 1 \
      -format full_clock_expanded -fields {slew cap} -digits 1
  }
}

puts ""
puts "Whole design, $mode, $corner"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

if {$failures > 0} {
  puts "FAIL flat timing $mode $corner: $failures failures (annotation, negative slack or no path)"
  exit 1
}
puts "PASS flat timing $mode $corner"
