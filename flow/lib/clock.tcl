# -----------------------------------------------------------------------------
# clock.tcl
# SRAM clock pins taken off and hung on the tree
# -----------------------------------------------------------------------------

# The tree builder would put the macros on a tree of their own, clocked well
# before the registers. Their clock pins leave the net before the tree is
# built, and each pin's port is kept.
proc detach_sram_clocks {masters} {
  set block [ord::get_db_block]
  set detached {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} { continue }
    set pin [$inst findITerm clk]
    set port [lindex [lmap bterm [[$pin getNet] getBTerms] {$bterm getName}] 0]
    if {$port == ""} {
      utl::error FLW 301 "Clock of [$inst getName] comes from no port."
    }
    dict set detached [$inst getName] $port
    $pin disconnect
  }
  return $detached
}

# Port at the root of a tree buffer, if buffers alone lead up to it
proc ungated_root {buffer} {
  set inst $buffer
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [[$inst findITerm A] getNet]
    set ports [$net getBTerms]
    if {[llength $ports] > 0} { return [[lindex $ports 0] getName] }
    set inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set inst [$iterm getInst] }
    }
    if {$inst == "" || ![string match BUF* [[$inst getMaster] getName]]} { return "" }
  }
  return ""
}

# Leaf buffers of the tree that buffers alone lead up to from a port
proc ungated_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} { continue }
    set net [[$inst findITerm CLK] getNet]
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} { continue }
      set buffer [$driver getInst]
      if {![string match BUF* [[$buffer getMaster] getName]] || [dict exists $leaves [$buffer getName]]} { continue }
      set root [ungated_root $buffer]
      if {$root != ""} { dict set leaves [$buffer getName] [list $buffer $root] }
    }
  }
  return $leaves
}

# A macro's buffer stands at its tap. With a pin buffer it drives only that
# buffer's input beside the clock pin, so that the wire from a far tap sees
# no macro load and the pin gets a sharp edge.
proc hang_sram_clock {block master pin feed location index {pin_master ""}} {
  set buffer [odb::dbInst_create $block $master "sram_clock_buffer_$index"]
  set output [odb::dbNet_create $block "sram_clock_$index"]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  if {$pin_master == ""} {
    $pin connect $output
    return
  }
  set near [odb::dbInst_create $block $pin_master "sram_clock_pin_buffer_$index"]
  set pin_net [odb::dbNet_create $block "sram_clock_pin_$index"]
  [$near findITerm A] connect $output
  [$near findITerm Y] connect $pin_net
  $pin connect $pin_net
  lassign [$pin getAvgXY] found x y
  $near setLocation [expr {$x - 2 * [$block getDbUnitsPerMicron]}] $y
  $near setPlacementStatus PLACED
}

# Driver instance of the net on a pin
proc pin_driver {iterm} {
  foreach candidate [[$iterm getNet] getITerms] {
    if {[$candidate isOutputSignal]} { return [$candidate getInst] }
  }
  return ""
}

# Mean of a pin's early and late clock arrival in the first corner, in ps
proc clock_arrival {pin_name} {
  set scenes [sta::scenes]
  set option [expr {[llength $scenes] > 1 ? [list -scene [[lindex $scenes 0] name]] : {}}]
  with_output_to_variable text [list report_arrival {*}$option [sta::find_pin $pin_name]]
  if {![regexp {\^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} { return "" }
  return [expr {($early + $late) / 2}]
}

# Offset of a macro's clock: the first key of the dict that matches its
# instance name as a pattern, or else its master's name
proc macro_offset {offsets inst} {
  dict for {key offset} $offsets {
    if {[string match $key [$inst getName]] || $key == [[$inst getMaster] getName]} { return $offset }
  }
  utl::error FLW 306 "No clock offset for [$inst getName]."
}

# Each macro is clocked at a set time against the mean arrival at the
# registers (offsets in ps by instance pattern or macro master, below 0 for
# earlier). Its buffer
# stands at the driver of the ungated tree net that comes closest to that
# time once the buffer and the wire to the macro are added, so that the net
# takes one buffer input and no long wire, and the registers below it keep
# their arrival. The wire's delay per micron is measured after a first
# choice, and the macros are hung again with it, then with each macro's own.
# The estimate prices clock wire well above its routed delay, so a long wire
# to a far tap comes out early once routed: the distance weight (ps per um)
# keeps taps near where the aim allows.
proc attach_sram_clocks_at {detached master_name offsets {rounds 4} {distance_weight 0.1} {pad_buffer ""} {pin_buffer ""}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set pin_master [expr {$pin_buffer == "" ? "" : [[ord::get_db] findMaster $pin_buffer]}]
  set dbu [$block getDbUnitsPerMicron]

  set sum 0.0
  set registers 0
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} { continue }
    set arrival [clock_arrival [$inst getName]/CLK]
    if {$arrival == ""} { continue }
    set sum [expr {$sum + $arrival}]
    incr registers
  }
  set mean [expr {$sum / $registers}]

  # Every buffer from the ungated leaves up to their port
  set taps {}
  dict for {leaf entry} [ungated_leaves] {
    lassign $entry buffer root
    while {$buffer != "" && ![dict exists $taps [$buffer getName]]} {
      set arrival [clock_arrival [$buffer getName]/Y]
      dict set taps [$buffer getName] [list $buffer $root $arrival]
      set net [[$buffer findITerm A] getNet]
      set buffer ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set buffer [$iterm getInst]
        }
      }
    }
  }

  # Buffer delay and wire delay per micron, both in ps. Each round picks
  # taps by the delays measured in the last, and each macro keeps the tap
  # that came closest to its aim over all rounds.
  set buffer_delay [expr {$pin_buffer == "" ? 25.0 : 45.0}]
  set wire_delay 0.8
  set own_delay {}
  set best_tap {}
  for {set round 1} {$round <= $rounds + 1} {incr round} {
    set last [expr {$round > $rounds}]
    set used {}
    set count 0
    set chosen {}
    dict for {name port} $detached {
      set inst [$block findInst $name]
      set pin [$inst findITerm clk]
      set target [expr {$mean + [macro_offset $offsets $inst]}]
      lassign [$pin getAvgXY] found x y
      set best ""
      dict for {tap entry} $taps {
        lassign $entry buffer root arrival
        if {$root != $port || $arrival == ""} { continue }
        if {$last && $tap != [lindex [dict get $best_tap $name] 0]} { continue }
        lassign [$buffer getLocation] bx by
        set distance [expr {double(abs($bx - $x) + abs($by - $y)) / $dbu}]
        set feed [[$buffer findITerm Y] getNet]
        set load [expr {[dict exists $used [$feed getName]] ? [dict get $used [$feed getName]] : 0}]
        set slope [expr {[dict exists $own_delay $name] ? [dict get $own_delay $name] : $wire_delay}]
        set expected [expr {$arrival + $buffer_delay + $slope * $distance}]
        set cost [expr {abs($expected - $target) + $distance_weight * $distance + 10.0 * $load}]
        if {$best == "" || $cost < $lowest} {
          set best $buffer
          set lowest $cost
          set guess [list $arrival $distance $target]
        }
      }
      if {$best == ""} {
        utl::error FLW 302 "No ungated tree buffer of $port for $name."
      }
      set feed [[$best findITerm Y] getNet]
      dict incr used [$feed getName]
      hang_sram_clock $block $master $pin $feed [$best getLocation] $count $pin_master
      dict set chosen $name [concat [$best getName] $guess]
      incr count
    }
    estimate_parasitics -placement

    set slopes {}
    set worst 0.0
    dict for {name guess} $chosen {
      lassign $guess tap arrival distance target
      set actual [clock_arrival $name/clk]
      set error [expr {abs($actual - $target)}]
      set worst [expr {max($worst, $error)}]
      if {![dict exists $best_tap $name] || $error < [lindex [dict get $best_tap $name] 1]} {
        dict set best_tap $name [list $tap $error]
      }
      if {$last} {
        utl::info FLW 304 [format "%s %.0f um from its tap, aimed at %+.0f ps, clocked at %+.0f ps." \
          $name $distance [expr {$target - $mean}] [expr {$actual - $mean}]]
      }
      if {$distance > 10} {
        set slope [expr {($actual - $arrival - $buffer_delay) / $distance}]
        lappend slopes $slope
        if {$round > 1} { dict set own_delay $name $slope }
      }
    }
    utl::info FLW 305 [format "Round %d: wire %.2f ps/um, worst macro %.0f ps off its aim." $round $wire_delay $worst]
    if {$last} { break }
    if {[llength $slopes]} {
      set wire_delay [lindex [lsort -real $slopes] [expr {[llength $slopes] / 2}]]
    }
    for {set index 0} {$index < $count} {incr index} {
      foreach {buffer_name net_name} [list sram_clock_buffer_$index sram_clock_$index \
                                           sram_clock_pin_buffer_$index sram_clock_pin_$index] {
        set buffer [$block findInst $buffer_name]
        if {$buffer == "NULL"} { continue }
        set output [$block findNet $net_name]
        foreach iterm [$output getITerms] {
          if {[$iterm getInst] != $buffer} { $iterm disconnect }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
      }
    }
  }
  # Aims later than any tap allows are met with delay buffers at the pin.
  if {$pad_buffer != ""} {
    set dbu [$block getDbUnitsPerMicron]
    dict for {name port} $detached {
      set inst [$block findInst $name]
      set target [expr {$mean + [macro_offset $offsets $inst]}]
      lassign [[$inst findITerm clk] getAvgXY] found x y
      set step 0
      while {$step < 10 && [clock_arrival $name/clk] < $target - 10.0} {
        insert_buffer -buffer_cell $pad_buffer -load_pins [get_pins $name/clk] \
          -location [list [expr {double($x) / $dbu - 2.0 - 1.5 * $step}] [expr {double($y) / $dbu}]] \
          -buffer_name sram_clock_delay -net_name sram_clock_delay
        estimate_parasitics -placement
        incr step
      }
      if {$step} {
        utl::info FLW 307 [format "%s clocked at %+.0f ps after %d delay buffers." $name \
          [expr {[clock_arrival $name/clk] - $mean}] $step]
      }
    }
  }
  utl::info FLW 303 [format "Hung %d SRAM clock pins on the register tree, mean register arrival %.0f ps." $count $mean]
}

# Mean clock arrival of the registers that a port clocks, in ps
proc mean_register_arrival {port} {
  set sum 0.0
  set registers 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} { continue }
    if {[clock_port_of $inst] != $port} { continue }
    set arrival [clock_arrival [$inst getName]/CLK]
    if {$arrival == ""} { continue }
    set sum [expr {$sum + $arrival}]
    incr registers
  }
  if {$registers == 0} {
    utl::error FLW 312 "No register is clocked from $port."
  }
  return [expr {$sum / $registers}]
}

# After global routing each SRAM clock pin is brought to its aim again. The
# placement estimate had the pins up to 90 ps late against the routed wires,
# so routed SRAMs came out early. Only early pins can be mended, with delay
# buffers beside the pin, which also take the pin's load off the long wire
# from a far tap.
proc align_macro_clocks {masters offsets port buffer_name {tolerance 8.0}} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $masters} { lappend macros $inst }
  }
  estimate_parasitics -global_routing
  set mean [mean_register_arrival $port]
  foreach inst $macros { set routed([$inst getName]) [clock_arrival [$inst getName]/clk] }
  estimate_parasitics -placement
  foreach inst $macros {
    set name   [$inst getName]
    set target [expr {$mean + [macro_offset $offsets $inst]}]
    set error  [expr {$routed($name) - [clock_arrival $name/clk]}]
    set aim    [expr {$target - $error}]
    # Delay buffers go ahead of a pin buffer, which keeps driving the pin.
    set load $name/clk
    set driver [pin_driver [$inst findITerm clk]]
    if {$driver != "" && [string match sram_clock_pin_buffer* [$driver getName]]} {
      set load [$driver getName]/A
    }
    lassign [[$inst findITerm clk] getAvgXY] found x y
    set step 0
    while {$step < 10 && [clock_arrival $name/clk] < $aim - $tolerance} {
      insert_buffer -buffer_cell $buffer_name -load_pins [get_pins $load] \
        -location [list [expr {double($x) / $dbu - 2.0 - 1.5 * $step}] [expr {double($y) / $dbu}]] \
        -buffer_name sram_clock_delay -net_name sram_clock_delay
      estimate_parasitics -placement
      incr step
    }
    utl::info FLW 316 [format "%s clocked at %+.0f ps after global route, aim %+.0f ps: %d delay buffers in." \
      $name [expr {[clock_arrival $name/clk] + $error - $mean}] [expr {$target - $mean}] $step]
  }
}

# -----------------------------------------------------------------------------
# Clock gates moved up the tree
# -----------------------------------------------------------------------------

# Registers below a clock gate come out later than the free ones by the
# gate's delay and its own subtree, 40 to 60 ps on these trees, which costs
# setup on every path that they launch and hold on every path into them.
# Each gate whose registers are late is fed from a tree buffer higher up,
# through a buffer of its own placed at that tree buffer, so that its
# registers meet the mean arrival of the free ones. Rounds measure the wire
# delay to each gate and pick its tap again.
proc gate_sinks {gate} {
  set sinks {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[string match BUF* $name] || [string match INV* $name]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match SDF* $name] || [string match DFF* $name]} {
        lappend sinks [$inst getName]/CLK
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [clock_arrival $pin]
    if {$arrival == ""} { continue }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$count ? $sum / $count : ""}]
}

# Tree buffers left with no load once a gate has moved
proc remove_unloaded_buffers {net} {
  while {$net != "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads > 0 || $driver == "" || ![string match BUF* [[$driver getMaster] getName]]} { return }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

proc advance_clock_gates {port buffer_name {threshold 8.0} {rounds 3}} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_name]
  set dbu    [$block getDbUnitsPerMicron]

  # Free registers and gates on the tree of the port
  set free {}
  set gates {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name]} {
      if {[clock_port_of $inst] == $port} { lappend gates $inst }
    } elseif {[string match SDF* $name]} {
      set driver ""
      foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver != "" && [string match BUF* [[$driver getMaster] getName]] && [ungated_root $driver] == $port} {
        lappend free [$inst getName]/CLK
      }
    }
  }
  set mean [mean_arrival $free]
  if {$mean == ""} { utl::error FLW 320 "No free register on the tree of $port." }

  # Taps: every buffer of the free tree, with its output arrival
  set taps {}
  dict for {leaf entry} [ungated_leaves] {
    lassign $entry buffer root
    if {$root != $port} { continue }
    while {$buffer != "" && ![dict exists $taps [$buffer getName]]} {
      dict set taps [$buffer getName] [list $buffer [clock_arrival [$buffer getName]/Y]]
      set net [[$buffer findITerm A] getNet]
      set buffer ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set buffer [$iterm getInst]
        }
      }
    }
  }

  # Late gates and their aims at the gate's clock pin
  set late {}
  foreach gate $gates {
    set sinks [gate_sinks $gate]
    if {[llength $sinks] == 0} { continue }
    set lateness [expr {[mean_arrival $sinks] - $mean}]
    if {$lateness < $threshold} { continue }
    set pin [$gate getName]/CLK
    dict set late [$gate getName] [list [expr {[clock_arrival $pin] - $lateness}] $sinks $lateness]
  }

  set wire_delay 0.8
  set buffer_delay 22.0
  set moved 0
  dict for {name entry} $late {
    lassign $entry aim sinks lateness
    set gate [$block findInst $name]
    set pin  [$gate findITerm CLK]
    lassign [$pin getAvgXY] found x y
    set old_net [$pin getNet]
    set best {}
    for {set round 1} {$round <= $rounds} {incr round} {
      set choice ""
      dict for {tap tap_entry} $taps {
        lassign $tap_entry buffer arrival
        if {$arrival == ""} { continue }
        lassign [$buffer getLocation] bx by
        set distance [expr {double(abs($bx - $x) + abs($by - $y)) / $dbu}]
        set expected [expr {$arrival + $buffer_delay + $wire_delay * $distance}]
        set cost [expr {abs($expected - $aim) + 0.05 * $distance}]
        if {$choice == "" || $cost < $lowest} {
          set choice $buffer
          set lowest $cost
          set choice_arrival $arrival
          set choice_distance $distance
        }
      }
      set feed [odb::dbInst_create $block $master "gate_clock_buffer_$moved"]
      set output [odb::dbNet_create $block "gate_clock_$moved"]
      [$feed findITerm A] connect [[$choice findITerm Y] getNet]
      [$feed findITerm Y] connect $output
      $pin connect $output
      $feed setLocation {*}[$choice getLocation]
      $feed setPlacementStatus PLACED
      estimate_parasitics -placement
      set actual [clock_arrival $name/CLK]
      set error [expr {abs($actual - $aim)}]
      if {$best == {} || $error < [lindex $best 1]} { set best [list [$choice getName] $error] }
      if {$choice_distance > 10} {
        set wire_delay [expr {max(0.1, ($actual - $choice_arrival - $buffer_delay) / $choice_distance)}]
      }
      if {$round == $rounds || $error < 4.0} { break }
      $pin connect $old_net
      odb::dbInst_destroy $feed
      odb::dbNet_destroy $output
    }
    utl::info FLW 321 [format "%s: registers %.0f ps late, gate now clocked at %.0f ps against an aim of %.0f ps." \
      $name $lateness [clock_arrival $name/CLK] $aim]
    remove_unloaded_buffers $old_net
    incr moved
  }
  utl::info FLW 322 [format "Moved %d of %d clock gates up the tree of %s, free registers at %.1f ps." \
    $moved [llength $gates] $port $mean]
}
