# -----------------------------------------------------------------------------
# eco.tcl
# Top on the parity ECO lane's timing models
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set_thread_count [setting ECO_THREADS 4]
set ::clock_tree_built 1

set start_db       [setting ECO_START $repo_dir/build/msl_top/6_final.odb]
set start_spef     [setting ECO_SPEF [file dirname $start_db]/5_route.spef]
set frozen_views   [setting FROZEN_LANE_VIEWS $repo_dir/build/msl_lane/views]
set phase          [setting ECO_PHASE eco]
set reference_file [setting ECO_REFERENCE $report_dir/6_final_eco_reference.tsv]

# The top's netlist stays as it is. Only the lane's timing models change, so
# repair may act only on nets at a lane pin whose slack the new models made
# negative, and nowhere else. The reference phase records each lane pin's
# slack on the frozen models, the ECO phase compares with it.
set setup_margin 0
set hold_margin  8
set worse_by     0.5

# =============================================================================
# Database on the lane's views
# =============================================================================

open_stage $start_db {SS FF}
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set db    [ord::get_db]
set block [ord::get_db_block]

# Parasitics of the routed start. Fill changed no wire after them, and
# extracting here would drop the router's patches from the saved database.
read_spef $start_spef

# Setup and hold slack of every signal pin of every lane
proc lane_pin_slacks {} {
  global lane_names
  set slacks {}
  foreach lane $lane_names {
    foreach pin [get_pins $lane/*] {
      if {[get_property $pin direction] ni {input output} || [get_property $pin is_clock]} { continue }
      set setup [get_property $pin slack_max]
      set hold  [get_property $pin slack_min]
      if {$setup == "INF" && $hold == "INF"} { continue }
      dict set slacks [get_full_name $pin] [list $setup $hold]
    }
  }
  return $slacks
}

if {$phase == "reference"} {
  set channel [open $reference_file w]
  dict for {pin pair} [lane_pin_slacks] { puts $channel "$pin\t[join $pair \t]" }
  close $channel
  report_stage_timing 6_final_reference
  exit
}

# =============================================================================
# Lane pins that the new models fail
# =============================================================================

set reference {}
set channel [open $reference_file]
foreach line [split [string trim [read $channel]] \n] {
  lassign [split $line \t] pin setup hold
  dict set reference $pin [list $setup $hold]
}
close $channel

# The lane's clock pins were aimed at the frozen model's insertion delay,
# which the ECO must keep.
set frozen_insertion [lane_insertion $frozen_views SS]
set eco_insertion    [lane_insertion $lane_views SS]
if {abs($eco_insertion - $frozen_insertion) > 5.0} {
  utl::error FLW 420 "ECO: lane insertion moved from $frozen_insertion to $eco_insertion ps, so the lane clock pins need new aims."
}

proc worst {values} {
  set finite [lsearch -all -inline -not $values INF]
  return [expr {[llength $finite] ? [format %.1f [tcl::mathfunc::min {*}$finite]] : "INF"}]
}

set failing {}
set current [lane_pin_slacks]
set summary [open $report_dir/6_final_eco_pins.rpt w]
puts $summary [format "%-40s %10s %10s %10s %10s" pin setup_was setup_is hold_was hold_is]
puts $summary [format "%-40s %10s %10s %10s %10s" "worst of all lane pins" \
  [worst [lmap pair [dict values $reference] {lindex $pair 0}]] [worst [lmap pair [dict values $current] {lindex $pair 0}]] \
  [worst [lmap pair [dict values $reference] {lindex $pair 1}]] [worst [lmap pair [dict values $current] {lindex $pair 1}]]]
dict for {pin pair} $current {
  lassign $pair setup hold
  lassign [expr {[dict exists $reference $pin] ? [dict get $reference $pin] : {INF INF}}] setup_was hold_was
  set fails_setup [expr {$setup != "INF" && $setup < $setup_margin && ($setup_was == "INF" || $setup < $setup_was - $worse_by)}]
  set fails_hold  [expr {$hold != "INF" && $hold < $hold_margin && ($hold_was == "INF" || $hold < $hold_was - $worse_by)}]
  if {$fails_setup || $fails_hold} {
    lappend failing $pin
    puts $summary [format "%-40s %10s %10s %10s %10s" $pin $setup_was $setup $hold_was $hold]
  }
}
close $summary
utl::info FLW 421 "ECO: [llength $failing] lane pins fail on the new models that passed on the frozen ones."

# =============================================================================
# Repair at those pins
# =============================================================================

# Only the nets on the failing lane pins are free. Every start cell keeps
# its size and place, so new buffers on those nets are the only change.
set start_ids {}
set start_places {}
foreach inst [$block getInsts] {
  dict set start_ids [$inst getId] 1
  if {[[$inst getMaster] getType] != "CORE"} { continue }
  dict set start_places [$inst getId] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

set free_nets {}
foreach pin $failing {
  lassign [split $pin /] lane port
  set net [[[$block findInst $lane] findITerm $port] getNet]
  if {$net != "NULL"} { dict set free_nets [$net getName] $net }
}

if {[dict size $free_nets]} {
  remove_fillers
  global_route -start_incremental
  foreach inst [$block getInsts] { $inst setDoNotTouch 1 }
  foreach net [$block getNets] {
    if {![dict exists $free_nets [$net getName]]} { $net setDoNotTouch 1 }
  }
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin

  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_ids [$inst getId]] && [$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
  foreach net [$block getNets] { $net setDoNotTouch 0 }

  # Nets of the new buffers are routed again, and the others keep their wires.
  foreach inst [$block getInsts] {
    if {[dict exists $start_ids [$inst getId]]} { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set free_nets [$net getName] $net }
    }
  }
  foreach net [dict values $free_nets] {
    set wire [$net getWire]
    if {$wire != "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental -congestion_report_file $report_dir/6_final_eco_congestion.rpt
  check_placement -verbose
  global_connect
  detailed_route -output_drc $report_dir/6_final_eco_drc.rpt -verbose 1

  set fill_cells {}
  foreach flavor $voltage_flavors {
    lappend fill_cells FILLERxp5_ASAP7_75t_$flavor FILLER_ASAP7_75t_$flavor
  }
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
}

# New cells other than fill; every start cell must keep its place and master.
set added 0
set changed 0
set kept 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "CORE"} { continue }
  if {![dict exists $start_ids [$inst getId]]} {
    incr added
    continue
  }
  incr kept
  if {[dict get $start_places [$inst getId]] != [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    incr changed
  }
}
set removed [expr {[dict size $start_places] - $kept}]
if {$changed || $removed} {
  utl::error FLW 422 "ECO: $changed start cells moved or resized and $removed removed."
}

save_stage 6_final
write_verilog $build_dir/6_final.v

# =============================================================================
# Reports
# =============================================================================

set summary [open $report_dir/6_final_eco.rpt w]
puts $summary [format "%-20s %8d" lane_pins_failing [llength $failing]]
puts $summary [format "%-20s %8d" nets_repaired [dict size $free_nets]]
puts $summary [format "%-20s %8d" cells_added $added]
puts $summary [format "%-20s %8d" cells_changed $changed]
puts $summary [format "%-20s %8.1f" lane_insertion_was $frozen_insertion]
puts $summary [format "%-20s %8.1f" lane_insertion_is $eco_insertion]
close $summary

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
report_stage_timing 6_final
