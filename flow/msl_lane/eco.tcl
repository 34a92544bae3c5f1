# -----------------------------------------------------------------------------
# eco.tcl
# Parity check ECO on the frozen routed lane
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set_thread_count [setting ECO_THREADS 4]
set ::clock_tree_built 1

set start_db    [setting ECO_START $repo_dir/build/msl_lane/6_final.odb]
set eco_netlist [setting ECO_NETLIST $build_dir/1_synth.v]

# Registers whose next state the change alters. Registers that the new
# netlist has and the database lacks are added to these.
set changed_registers {
  u_cuckoo.hit$*
  u_cuckoo.index\\[*
  u_result.r8_status\\[3\\]*
}
set object_prefix eco_parity

# The new registers are measured with their stages.
lappend pipeline_stages R6a {*u_way.parity_error*/D} R7a {*u_cuckoo.parity_error*/D}

# =============================================================================
# Netlist of the patched RTL
# =============================================================================

# Instances, their pins and the driver of every net in a flat netlist
proc read_eco_netlist {path} {
  global eco_master eco_pins eco_driver
  array unset eco_master
  array unset eco_pins
  array unset eco_driver
  set db [ord::get_db]
  set file [open $path]
  set text [read $file]
  close $file
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name body]} { continue }
    if {$master in {module input output wire}} { continue }
    set name [string trimleft $name "\\"]
    set eco_master($name) $master
    set pins {}
    foreach {- port value} [regexp -all -inline {\.(\w+)\(\s*(\{[^\}]*\}|\\\S+|[^\s)]+)\s*\)} $body] {
      # A bus pin is given as a concatenation, most significant bit first.
      if {[string index $value 0] == "\{"} {
        set bits [split [string trim $value "{} "] ","]
        set width [llength $bits]
        set connections {}
        for {set bit 0} {$bit < $width} {incr bit} {
          lappend connections "$port\[[expr {$width - 1 - $bit}]\]" [string trim [lindex $bits $bit]]
        }
      } else {
        set connections [list $port $value]
      }
      foreach {pin net} $connections {
        set net [string trimleft $net "\\"]
        lappend pins $pin $net
        if {[[[$db findMaster $master] findMTerm $pin] getIoType] == "OUTPUT"} {
          set eco_driver($net) [list $name $pin]
        }
      }
    }
    set eco_pins($name) $pins
  }
}

# The copied gates come from a synthesis without wires, and they land on the
# path from the cuckoo macros, the slowest of the lane. Each gets the next
# drive and the super-low threshold, where the library has them.
proc sized_master {name} {
  set db [ord::get_db]
  set flavor [regsub {_75t_(R|L)$} $name _75t_SL]
  foreach candidate [list [string map {x1_ASAP7 x2_ASAP7} $flavor] $flavor $name] {
    set master [$db findMaster $candidate]
    if {$master != "NULL"} { return $master }
  }
}

proc is_register {master} {
  return [regexp {^(DFF|SDF|ICG|fakeram)} $master]
}

# =============================================================================
# Database
# =============================================================================

read_physical $macros
read_timing {SS FF} $macros
read_db $start_db
read_sdc $sdc_file
set_wire_values
set_dont_use $dont_use
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set db    [ord::get_db]
set block [ord::get_db_block]
read_eco_netlist $eco_netlist

remove_fillers
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_route -start_incremental

# Every start instance stays where it is.
set start_instances [$block getInsts]
set start_ids {}
foreach inst $start_instances { dict set start_ids [$inst getId] 1 }

# =============================================================================
# Registers to patch
# =============================================================================

set new_registers {}
set patched_registers {}
foreach name [lsort [array names eco_master]] {
  if {![is_register $eco_master($name)] || [string match fakeram* $eco_master($name)]} { continue }
  if {[$block findInst $name] == "NULL"} {
    lappend new_registers $name
    lappend patched_registers $name
    continue
  }
  foreach pattern $changed_registers {
    if {[string match $pattern $name]} { lappend patched_registers $name }
  }
}
utl::info FLW 401 "ECO: [llength $new_registers] new and [expr {[llength $patched_registers] - [llength $new_registers]}] changed registers."

# Nets whose pins change, for the router
set touched_nets {}
proc touch {net} {
  global touched_nets
  if {$net != "NULL"} { dict set touched_nets [$net getName] $net }
}

# Database net of a netlist net that leaves a register, macro or port
proc boundary_net {net} {
  global eco_driver block object_prefix
  if {![info exists eco_driver($net)]} {
    set bterm [$block findBTerm $net]
    if {$bterm == "NULL"} { utl::error FLW 402 "ECO: $net has no driver and no port." }
    return [$bterm getNet]
  }
  lassign $eco_driver($net) name pin
  set inst [$block findInst $name]
  if {$inst == "NULL"} { utl::error FLW 403 "ECO: $name is not in the database." }
  set iterm [$inst findITerm $pin]
  set db_net [$iterm getNet]
  if {$db_net == "NULL"} {
    set db_net [odb::dbNet_create $block ${object_prefix}_[$inst getId]_$pin]
    $iterm connect $db_net
  }
  return $db_net
}

# =============================================================================
# New registers on existing clock leaves
# =============================================================================

# A new register takes the clock leaf and scan enable of a start register on
# the same clock net, and follows it in its scan chain: the hit register of
# its own stage, or else the one whose name shares the longest prefix.
proc clock_reference {name} {
  global eco_master eco_pins block
  set clock [dict get $eco_pins($name) CLK]
  set sibling [string map {parity_error hit} $name]
  if {[info exists eco_master($sibling)] && [dict get $eco_pins($sibling) CLK] == $clock
      && [$block findInst $sibling] != "NULL"} {
    return [$block findInst $sibling]
  }
  set best ""
  set best_length -1
  foreach other [array names eco_master] {
    if {$other == $name || ![string match DFF* $eco_master($other)]} { continue }
    if {[dict get $eco_pins($other) CLK] != $clock} { continue }
    if {[$block findInst $other] == "NULL"} { continue }
    set length 0
    while {$length < [string length $name] && [string index $name $length] == [string index $other $length]} {
      incr length
    }
    if {$length > $best_length} {
      set best $other
      set best_length $length
    }
  }
  return [$block findInst $best]
}

foreach name $new_registers {
  set reference [clock_reference $name]
  set master [scan_master_for $eco_master($name)]
  set register [odb::dbInst_create $block $master $name]
  foreach pin {CLK SE} {
    set net [[$reference findITerm $pin] getNet]
    [$register findITerm $pin] connect $net
    touch $net
  }
  set output [odb::dbNet_create $block ${object_prefix}_[$register getId]_QN]
  [$register findITerm QN] connect $output

  # Splice into the chain behind the reference
  set reference_net [[$reference findITerm QN] getNet]
  foreach iterm [$reference_net getITerms] {
    if {[[$iterm getMTerm] getName] == "SI"} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  foreach bterm [$reference_net getBTerms] {
    $bterm disconnect
    $bterm connect $output
  }
  [$register findITerm SI] connect $reference_net
  touch $reference_net
  utl::info FLW 404 "ECO: $name on [[[$reference findITerm CLK] getNet] getName] behind [$reference getName]."
}

# =============================================================================
# Fan-in cones
# =============================================================================

# Every gate between a patched register's D pin and the registers, macros
# and ports is copied from the netlist. Gate and net names are new.
set cone_instances {}
set cone_nets {}
set pending {}
foreach name $patched_registers {
  lappend pending [dict get $eco_pins($name) D]
}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $cone_nets $net]} { continue }
  if {![info exists eco_driver($net)] || [is_register $eco_master([lindex $eco_driver($net) 0])]} {
    dict set cone_nets $net [boundary_net $net]
    continue
  }
  set gate [lindex $eco_driver($net) 0]
  set db_net [odb::dbNet_create $block ${object_prefix}_net_[dict size $cone_nets]]
  dict set cone_nets $net $db_net
  dict set cone_instances $gate 1
  foreach {pin input} $eco_pins($gate) {
    if {$input != $net} { lappend pending $input }
  }
}

set added {}
foreach gate [dict keys $cone_instances] {
  set master [sized_master $eco_master($gate)]
  set inst [odb::dbInst_create $block $master ${object_prefix}_[llength $added]]
  lappend added $inst
  foreach {pin net} $eco_pins($gate) {
    [$inst findITerm $pin] connect [dict get $cone_nets $net]
    touch [dict get $cone_nets $net]
  }
}

# D pins of the patched registers move to the copied cones.
set old_drivers {}
foreach name $patched_registers {
  set pin [[$block findInst $name] findITerm D]
  set old [$pin getNet]
  if {$old != "NULL"} {
    $pin disconnect
    touch $old
    lappend old_drivers [$old getName]
  }
  $pin connect [dict get $cone_nets [dict get $eco_pins($name) D]]
}

# =============================================================================
# Dead gates
# =============================================================================

# Gates whose outputs reach no load or port any more are removed, then
# their inputs are looked at in turn. Registers, macros and clock cells stay.
set removed {}
set pending $old_drivers
while {[llength $pending]} {
  set pending [lassign $pending net_name]
  set net [$block findNet $net_name]
  if {$net == "NULL" || [llength [$net getBTerms]]} { continue }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
  }
  if {$loads > 0} { continue }
  if {$driver == ""} {
    dict unset touched_nets $net_name
    odb::dbNet_destroy $net
    continue
  }
  set master [[$driver getMaster] getName]
  if {[is_register $master] || [[$driver getMaster] getType] != "CORE" || [string match *clk* [$net getName]]} { continue }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input == "NULL" || [$iterm isOutputSignal]} { continue }
    if {[$input getSigType] in {POWER GROUND}} { continue }
    $iterm disconnect
    touch $input
    lappend pending [$input getName]
  }
  dict unset touched_nets $net_name
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
utl::info FLW 405 "ECO: [llength $added] gates and [llength $new_registers] registers added, [llength $removed] gates removed."

# =============================================================================
# Placement of the new cells
# =============================================================================

# Each new cell goes to the mean of the pins that it connects to: the drivers
# among the start cells, the D pins of patched registers and the other new
# cells, a few times over. Clock, scan enable and scan input pins don't pull.
# The cells are then legalized with every start cell locked.
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { lassign [[$iterm getInst] getLocation] x y }
  return [list $x $y]
}

set new_cells $added
foreach name $new_registers { lappend new_cells [$block findInst $name] }
set new_ids {}
foreach inst $new_cells { dict set new_ids [$inst getId] 1 }
set patched_ids {}
foreach name $patched_registers { dict set patched_ids [[$block findInst $name] getId] 1 }
set point {}

for {set pass 0} {$pass < 30} {incr pass} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] ni {SIGNAL}} { continue }
      if {[[$iterm getMTerm] getName] in {CLK SE SI}} { continue }
      foreach other [$net getITerms] {
        set id [[$other getInst] getId]
        if {$id == [$inst getId] || [[$other getMTerm] getName] in {CLK SE SI}} { continue }
        if {[dict exists $new_ids $id]} {
          if {![dict exists $point $id]} { continue }
          lassign [dict get $point $id] x y
        } elseif {[$other isOutputSignal] || [dict exists $patched_ids $id]} {
          lassign [pin_point $other] x y
        } else {
          continue
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} { dict set point [$inst getId] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
  }
}

foreach inst $new_cells {
  if {![dict exists $point [$inst getId]]} {
    utl::error FLW 406 "ECO: [$inst getName] connects to no placed pin."
  }
  lassign [dict get $point [$inst getId]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $start_ids [$inst getId]]} { continue }
  if {[$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement

# =============================================================================
# Sizing of the new cells
# =============================================================================

# The copied gates have the sizes of a synthesis without wires. They are
# repaired on global routes, with the start cells and every net that the ECO
# leaves alone set dont_touch. Clock and scan enable nets stay as they are.
foreach net [dict values $touched_nets] {
  set wire [$net getWire]
  if {$wire != "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $report_dir/6_final_eco_congestion.rpt
estimate_parasitics -global_routing

set free_nets {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL"} { continue }
    if {[[$iterm getMTerm] getName] in {CLK SE}} { continue }
    dict set free_nets [$net getName] 1
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $start_ids [$inst getId]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {![dict exists $free_nets [$net getName]]} { $net setDoNotTouch 1 }
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 20
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/6_final_eco_congestion.rpt
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }

foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect

# =============================================================================
# Route
# =============================================================================

# Every new cell, the repair's buffers among them, and every net they reach
foreach inst [$block getInsts] {
  if {[dict exists $start_ids [$inst getId]]} { continue }
  dict set new_ids [$inst getId] 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched_nets [$net getName] $net }
  }
}
foreach net [dict values $touched_nets] {
  set wire [$net getWire]
  if {$wire != "NULL"} { odb::dbWire_destroy $wire }
}
detailed_route -output_drc $report_dir/6_final_eco_drc.rpt -verbose 1

# Fill as the frozen flow places it
set fill_cells {}
foreach flavor $voltage_flavors {
  lappend fill_cells FILLERxp5_ASAP7_75t_$flavor FILLER_ASAP7_75t_$flavor
}
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 6_final
write_verilog $build_dir/6_final.v

# =============================================================================
# Reports
# =============================================================================

set summary [open $report_dir/6_final_eco.rpt w]
puts $summary [format "%-20s %8d" registers_added [llength $new_registers]]
puts $summary [format "%-20s %8d" registers_changed [expr {[llength $patched_registers] - [llength $new_registers]}]]
puts $summary [format "%-20s %8d" gates_added [llength $added]]
puts $summary [format "%-20s %8d" cells_after_repair [expr {[dict size $new_ids]}]]
puts $summary [format "%-20s %8d" gates_removed [llength $removed]]
puts $summary [format "%-20s %8d" nets_rerouted [dict size $touched_nets]]
foreach name $new_registers {
  puts $summary "register_added $name"
}
foreach name $removed {
  puts $summary "gate_removed $name"
}
close $summary

# Extraction drops the router's patches, so it follows the save.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
report_stage_timing 6_final
