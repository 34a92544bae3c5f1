# -----------------------------------------------------------------------------
# lane_clocks.tcl
# Clock trunks and delays for hardened lane pins
# -----------------------------------------------------------------------------

# Mean clock arrival at the lane's registers from its pin, written with its
# timing views
proc lane_insertion {views corner} {
  set file $views/msl_lane_$corner.insertion
  if {![file exists $file]} {
    utl::error FLW 310 "No lane insertion delay in $file."
  }
  set channel [open $file]
  set value [string trim [read $channel]]
  close $channel
  return $value
}

# Each lane pin is fed from the clock port by a trunk of its own, up the west
# strip and along the channel north of the lane, with a buffer every step
# (about 120 um is the fastest for a BUFx16f on these layers).
proc build_lane_trunks {detached buffer_name step} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  dict for {name port} $detached {
    set bterm [$block findBTerm $port]
    set pin   [[$block findInst $name] findITerm clk]
    $pin connect [$bterm getNet]
    lassign [$pin getAvgXY] found px py
    set box [$bterm getBBox]
    set px [expr {double($px) / $dbu}]
    set py [expr {double($py) / $dbu + 4.0}]
    set rx [expr {double([$box xMax]) / $dbu + 8.0}]
    set ry [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    set along  [expr {abs($px - $rx)}]
    set length [expr {$along + abs($py - $ry)}]
    set loads [list $pin]
    set count 0
    for {set distance 3.0} {$distance < $length - $step / 2} {set distance [expr {$distance + $step}]} {
      if {$distance <= $along} {
        set location [list [expr {$px - $distance}] $py]
      } else {
        set rise [expr {$distance - $along}]
        set location [list $rx [expr {$py > $ry ? $py - $rise : $py + $rise}]]
      }
      set load_names [lmap iterm $loads {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
      insert_buffer -buffer_cell $buffer_name -load_pins [get_pins $load_names] -location $location \
        -buffer_name ${name}_clock_trunk -net_name ${name}_clock_trunk
      set buffer [pin_driver [lindex $loads 0]]
      lappend ::lane_trunk_buffers [$buffer getName]
      set loads [list [$buffer findITerm A]]
      incr count
    }
    utl::info FLW 313 [format "%s trunk of %.0f um with %d buffers." $name $length $count]
  }

  # One buffer at the port drives the trunks, so that the port's own net
  # stays short and the top's tree keeps its latency.
  set port_net [[$block findBTerm [lindex [dict values $detached] 0]] getNet]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[string match *_clock_trunk* [[$iterm getInst] getName]]} {
      lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  set box [[$block findBTerm [lindex [dict values $detached] 0]] getBBox]
  set root [insert_buffer -buffer_cell $buffer_name -load_pins [get_pins $loads] \
    -location [list [expr {double([$box xMax]) / $dbu + 4.0}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]] \
    -buffer_name lane_clock_trunk_root -net_name lane_clock_trunk_root]
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[string match lane_clock_trunk_root* [$inst getName]]} { lappend ::lane_trunk_buffers [$inst getName] }
  }
  estimate_parasitics -placement
}

# The top's own tree is delayed at its root until the latest lane pin can
# meet its aim, the top's mean arrival less the lane's insertion delay.
proc delay_top_tree {port lanes insertion buffer_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set box   [$bterm getBBox]
  set dbu   [$block getDbUnitsPerMicron]
  set location [list [expr {double([$box xMax]) / $dbu + 10.0}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
  set added 0
  while {$added < 12} {
    set latest 0.0
    foreach name $lanes { set latest [expr {max($latest, [clock_arrival $name/clk])}] }
    set aim [expr {[mean_register_arrival $port] - $insertion}]
    if {$latest <= $aim - 5.0} { break }
    set roots {}
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {![string match *_clock_trunk* [$inst getName]] && [$iterm isInputSignal]} {
        lappend roots [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
    insert_buffer -buffer_cell $buffer_name -load_pins [get_pins $roots] -location $location \
      -buffer_name top_clock_delay -net_name top_clock_delay
    estimate_parasitics -placement
    incr added
  }
  utl::info FLW 314 [format "Top tree delayed by %d buffers, mean arrival %.1f ps." $added [mean_register_arrival $port]]
}

# Each lane pin then gets delay buffers until it meets the aim at SS.
proc delay_lane_clocks {lanes insertion port buffer_name {target ""}} {
  set block  [ord::get_db_block]
  if {$target == ""} { set target [expr {[mean_register_arrival $port] - $insertion}] }
  set dbu    [$block getDbUnitsPerMicron]
  set added 0
  foreach name $lanes {
    set pin [[$block findInst $name] findITerm clk]
    lassign [$pin getAvgXY] found x y
    set step 0
    while {$step < 12} {
      set arrival [clock_arrival $name/clk]
      set buffer_delay [expr {$step == 0 ? 20.0 : $arrival - $last}]
      if {$target - $arrival < $buffer_delay / 2} { break }
      set last $arrival
      insert_buffer -buffer_cell $buffer_name -load_pins [get_pins $name/clk] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 3.0 + 1.5 * $step}]] \
        -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
      estimate_parasitics -placement
      incr step
      incr added
    }
    utl::info FLW 311 [format "%s clock pin at %.1f ps after %d delay buffers, aim %.1f ps." \
      $name [clock_arrival $name/clk] $step $target]
  }
  return $added
}

# Delay buffer taken out of a lane pin's net again
proc remove_clock_delay {inst} {
  set block [ord::get_db_block]
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] != $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# After global routing the trunks' delays are known better than at the tree
# step. Each lane pin's error under the placement estimate is measured
# against global routing, and the pin is brought back to its aim by adding or
# taking out delay buffers, judged by the placement estimate less that error,
# since new buffers have no routes yet.
proc align_lane_clocks {lanes insertion port buffer_name {tolerance 8.0}} {
  set block  [ord::get_db_block]
  estimate_parasitics -global_routing
  set target [expr {[mean_register_arrival $port] - $insertion}]
  foreach name $lanes { set routed($name) [clock_arrival $name/clk] }
  estimate_parasitics -placement
  foreach name $lanes {
    set error [expr {$routed($name) - [clock_arrival $name/clk]}]
    set aim [expr {$target - $error}]
    set pin [[$block findInst $name] findITerm clk]
    set removed 0
    while {[clock_arrival $name/clk] > $aim + $tolerance} {
      set driver [pin_driver $pin]
      if {$driver == "" || ![string match ${name}_clock_delay* [$driver getName]]} { break }
      remove_clock_delay $driver
      estimate_parasitics -placement
      incr removed
    }
    set added [delay_lane_clocks [list $name] $insertion $port $buffer_name $aim]
    utl::info FLW 315 [format "%s clock pin at %.1f ps after global route, aim %.1f ps: %d delay buffers out, %d in." \
      $name [expr {[clock_arrival $name/clk] + $error}] $target $removed $added]
  }
}
