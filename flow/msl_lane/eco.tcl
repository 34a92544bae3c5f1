# -----------------------------------------------------------------------------
# eco.tcl
# Parity check ECO on the frozen routed lane
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set_thread_count [setting ECO_THREADS 4]
set ::clock_tree_built 1

set start_db    [setting ECO_START $repo_dir/build/msl_lane/6_final.odb]
set eco_netlist [setting ECO_NETLIST $build_dir/1_synth.v]
set phase       [setting ECO_PHASE eco]

# Registers whose next state the change alters. Registers that the new
# netlist has and the database lacks are added to these.
set changed_registers {
  u_cuckoo.hit$*
  u_result.r8_status\\[3\\]*
}
set object_prefix eco_parity

# The new registers are measured with their stages.
lappend pipeline_stages R6a {*u_way.parity_error*/D} R7a {*u_cuckoo.parity_error*/D}

# =============================================================================
# Margin at the ports
# =============================================================================

# A second session times the routed ECO on its extracted wires. Only buffers
# of the start stand on port paths, since the ECO leaves their nets alone.
if {$phase == "margin"} {
  read_physical $macros
  read_timing {SS FF} $macros
  read_db $build_dir/6_final.odb
  read_sdc $sdc_file
  set_wire_values
  set_propagated_clock [all_clocks]
  read_spef $build_dir/6_final.spef
  set block [ord::get_db_block]

  # The port budgets count from the register whose clock arrival is nearest
  # the mean, and a few new sinks on the tree can make another register the
  # nearest: at sign-off the ECO moved it by 0.8 ps, while the start had kept
  # only 0.2 ps on its write bus inputs. Buffers of the start on a port path
  # with less setup slack than the margin take the next faster threshold,
  # which keeps their footprint, pins and wires, while hold keeps its margin.
  set port_margin 3.0
  set port_hold_margin 8.0

  proc faster_master {master} {
    foreach {from to} {_75t_R _75t_L _75t_L _75t_SL} {
      if {[string match *$from $master]} {
        return [[ord::get_db] findMaster [string map [list $from $to] $master]]
      }
    }
    return NULL
  }

  # Buffers of the start between a port and its registers, from the port on
  proc port_buffers {bterm} {
    set buffers {}
    set nets [list [$bterm getNet]]
    set input [expr {[$bterm getIoType] == "INPUT"}]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] == $input} { continue }
        set inst [$iterm getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { continue }
        lappend buffers $inst
        lappend nets [[$inst findITerm [expr {$input ? "Y" : "A"}]] getNet]
      }
    }
    return $buffers
  }

  set swapped {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name == "clk" || [string match scan_* $name]} { continue }
    set port [get_ports $name]
    if {[get_property $port slack_max] >= $port_margin} { continue }
    foreach inst [port_buffers $bterm] {
      set master [$inst getMaster]
      set faster [faster_master [$master getName]]
      if {$faster == "NULL"} { continue }
      $inst swapMaster $faster
      if {[get_property $port slack_min] < $port_hold_margin} {
        $inst swapMaster $master
        continue
      }
      lappend swapped [$inst getName]
      if {[get_property $port slack_max] >= $port_margin} { break }
    }
    utl::info FLW 408 [format "ECO: port %s at %.1f ps setup, %.1f ps hold." $name \
      [get_property $port slack_max] [get_property $port slack_min]]
  }
  utl::info FLW 409 "ECO: [llength $swapped] start buffers on port paths take a faster threshold."

  save_stage 6_final
  write_verilog $build_dir/6_final.v
  set summary [open $report_dir/6_final_eco.rpt a]
  puts $summary [format "%-20s %8d" buffers_faster [llength $swapped]]
  foreach name $swapped { puts $summary "buffer_faster $name" }
  close $summary

  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/6_final.spef
  read_spef $build_dir/6_final.spef
  report_stage_timing 6_final
  exit
}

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

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { lassign [[$iterm getInst] getLocation] x y }
  return [list $x $y]
}

# Database net of a netlist net that leaves a register, macro or port
proc boundary_net {net} {
  global eco_driver block object_prefix start_ids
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
    return $db_net
  }
  if {[dict exists $start_ids [$inst getId]] && ![string match fakeram* [[$inst getMaster] getName]]} {
    return [isolated_net $db_net $iterm]
  }
  return $db_net
}

# A start register that the cones read drives them through a buffer of its
# own beside it, so that its frozen loads gain one small input and no wire.
# Without it the compare bank register at the end of a scan chain drove the
# lane's scan output 50 ps later. Where the register drives an output port,
# the new cell taps a buffer or inverter of the start that leads to logic,
# or else the port's net, which the port's load already dominates.
set isolated {}
set fixed_point {}
proc port_net {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] == "OUTPUT"} { return $net }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} { continue }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set nets $next
  }
  return ""
}

# A buffer or inverter of the start on the net that leads to logic and not
# to a port: its net, whether it inverts, and its output
proc internal_branch {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)} $master]} { continue }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] != "NULL" && [port_net [$output getNet]] == ""} {
        return [list [$output getNet] [string match INV* $master] $output]
      }
    }
  }
  return {{} 0 {}}
}

proc isolated_net {net driver} {
  global block object_prefix isolated fixed_point added
  if {[dict exists $isolated [$net getName]]} { return [dict get $isolated [$net getName]] }
  set tapped $net
  set master BUFx2_ASAP7_75t_SL
  set port [port_net $net]
  if {$port != ""} {
    lassign [internal_branch $net] branch inverted branch_driver
    if {$branch != ""} {
      set tapped $branch
      set driver $branch_driver
      if {$inverted} { set master INVx1_ASAP7_75t_SL }
    } else {
      set tapped $port
      foreach iterm [$port getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${object_prefix}_isolate_[dict size $isolated]]
  set output [odb::dbNet_create $block ${object_prefix}_isolate_net_[dict size $isolated]]
  [$buffer findITerm A] connect $tapped
  [$buffer findITerm Y] connect $output
  lappend added $buffer
  dict set fixed_point [$buffer getId] [pin_point $driver]
  dict set isolated [$net getName] $output
  touch $tapped
  touch $output
  return $output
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

# Registers at the ports keep their clocks as they were: a new sink on the
# leaf of the result registers moved the lane's outputs by 1 ps, more than
# the top had to spare. A new register goes on the nearest leaf of the same
# clock that clocks no register at a port.
proc input_port_net {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} { return 1 }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver == "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc port_register {inst} {
  set output [$inst findITerm QN]
  if {$output != "NULL" && [$output getNet] != "NULL" && [port_net [$output getNet]] != ""} { return 1 }
  set input [$inst findITerm D]
  if {$input != "NULL" && [$input getNet] != "NULL" && [input_port_net [$input getNet]]} { return 1 }
  return 0
}

# A leaf that feeds a clock gate counts as one at a port, since the gate's
# registers are not looked at.
proc clocks_port_register {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] || [port_register $inst]} { return 1 }
  }
  return 0
}

proc quiet_leaf {net reference} {
  global block
  if {![clocks_port_register $net] || ![regexp {^clknet_leaf_\d+_clk$} [$net getName]]} { return $net }
  lassign [$reference getLocation] x y
  set best $net
  set best_distance ""
  foreach candidate [$block getNets] {
    if {![regexp {^clknet_leaf_\d+_clk$} [$candidate getName]] || [clocks_port_register $candidate]} { continue }
    foreach iterm [$candidate getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      lassign [[$iterm getInst] getLocation] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best_distance == "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
  }
  return $best
}

# A new register stands beside the sink of its leaf that is nearest the
# reference. Placed at the mean of its data pins, it had stretched its leaf
# and moved the leaf's other registers by up to 9 ps.
proc leaf_neighbour {net reference} {
  lassign [$reference getLocation] x y
  set best ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    lassign [[$iterm getInst] getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best == "" || $distance < [lindex $best 0]} { set best [list $distance $sx $sy] }
  }
  return [lrange $best 1 2]
}

# The scan input that follows a register, found through the hold buffers on
# its scan path, and the net that feeds it
proc scan_successor {register} {
  set nets [list [[$register findITerm QN] getNet]]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { return [list $net $bterm] }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        if {[[$iterm getMTerm] getName] == "SI"} { return [list $net $iterm] }
        set inst [$iterm getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { continue }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set nets $next
  }
  utl::error FLW 407 "ECO: no scan successor of [$register getName]."
}

set scan_follows {}
foreach name $new_registers {
  set reference [clock_reference $name]
  set master [scan_master_for $eco_master($name)]
  set register [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
  set clock [quiet_leaf [[$reference findITerm CLK] getNet] $reference]
  dict set fixed_point [$register getId] [leaf_neighbour $clock $reference]
  [$register findITerm CLK] connect $clock
  touch $clock
  set enable [[$reference findITerm SE] getNet]
  [$register findITerm SE] connect $enable
  touch $enable
  set output [odb::dbNet_create $block ${object_prefix}_[$register getId]_QN]
  [$register findITerm QN] connect $output

  # Splice into the chain behind the reference, after its hold buffers
  lassign [scan_successor $reference] chain_net successor
  $successor disconnect
  $successor connect $output
  [$register findITerm SI] connect $chain_net
  touch $chain_net
  dict lappend scan_follows [$reference getName] [$register getName]
  utl::info FLW 404 "ECO: $name on [$clock getName] behind [$reference getName]."
}

# =============================================================================
# Fan-in cones
# =============================================================================

# Every gate between a patched register's D pin and the registers, macros
# and ports is copied from the netlist. Gate and net names are new.
set cone_instances {}
set cone_nets {}
set pending {}
set added {}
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

set gate_index {}
foreach gate [dict keys $cone_instances] {
  set master [sized_master $eco_master($gate)]
  set inst [odb::dbInst_create $block $master ${object_prefix}_[dict size $gate_index]]
  dict set gate_index $gate [$inst getName]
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
  if {[is_register $master] || [[$driver getMaster] getType] ni {CORE CORE_TIELOW CORE_TIEHIGH}
      || [string match *clk* [$net getName]]} { continue }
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

set new_cells $added
foreach name $new_registers { lappend new_cells [$block findInst $name] }
set new_ids {}
foreach inst $new_cells { dict set new_ids [$inst getId] 1 }
set patched_ids {}
foreach name $patched_registers { dict set patched_ids [[$block findInst $name] getId] 1 }
set point $fixed_point

for {set pass 0} {$pass < 30} {incr pass} {
  foreach inst $new_cells {
    if {[dict exists $fixed_point [$inst getId]]} { continue }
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

# Frozen cells that the ECO removed or put on the clock tree, for the
# sign-off configuration
proc toml_names {names} {
  set lines {}
  foreach name [lsort -unique $names] { lappend lines "  '[string map {\\ {}} $name]'," }
  return [join $lines \n]
}
set frozen [open $build_dir/frozen.toml w]
puts $frozen "# Generated by flow/msl_lane/eco.tcl from the lane ECO; do not edit."
puts $frozen "# Registers that the ECO added on the clock tree, then the start cells that it removed."
puts $frozen ""
puts $frozen "\[frozen\]"
puts $frozen "except = \["
puts $frozen [toml_names $new_registers]
puts $frozen [toml_names $removed]
puts $frozen "\]"
close $frozen

# Scan chains of the start with the new registers behind their references
set start_chains [open [file dirname $start_db]/reports/scan_chains.rpt]
set chains [open $report_dir/scan_chains.rpt w]
set chain_lines {}
foreach line [split [string trimright [read $start_chains]] \n] {
  if {[regexp {^chain (\d+) clock (\S+) length (\d+)$} $line -> index clock length]} {
    lappend chain_lines [list chain $index $clock]
    continue
  }
  set name [string trim $line]
  lappend chain_lines [list register $name]
  if {[dict exists $scan_follows $name]} {
    foreach added [lreverse [dict get $scan_follows $name]] { lappend chain_lines [list register $added] }
  }
}
close $start_chains
set members {}
set current ""
foreach entry $chain_lines {
  if {[lindex $entry 0] == "chain"} {
    set current [lrange $entry 1 2]
    dict set members $current {}
  } else {
    dict lappend members $current [lindex $entry 1]
  }
}
dict for {key names} $members {
  lassign $key index clock
  puts $chains "chain $index clock $clock length [llength $names]"
  foreach name $names { puts $chains "  $name" }
}
close $chains

# Extraction drops the router's patches, so it follows the save.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
report_stage_timing 6_final
