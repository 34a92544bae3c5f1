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

# Tree net a given number of buffers above a leaf buffer's output
proc feed_net {buffer levels} {
  set net [[$buffer findITerm A] getNet]
  for {set level 1} {$level < $levels} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver == "" || ![string match BUF* [[$driver getMaster] getName]]} { break }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# Each macro gets a buffer of its own beside its clock pin, fed from the tree
# net the given number of buffers above the nearest leaf of its own clock
# that no clock gate lies above, since a macro clock is never gated. Each
# goes on the tree net that carries the fewest of them, so that no buffer
# above the leaves takes several macros.
proc attach_sram_clocks {detached master_name levels} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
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

  set master [[ord::get_db] findMaster $master_name]
  set used {}
  set count 0
  dict for {name port} $detached {
    set pin [[$block findInst $name] findITerm clk]
    lassign [$pin getAvgXY] found x y
    set best ""
    dict for {leaf entry} $leaves {
      lassign $entry buffer root
      if {$root != $port} { continue }
      set feed [[feed_net $buffer $levels] getName]
      set load [expr {[dict exists $used $feed] ? [dict get $used $feed] : 0}]
      lassign [$buffer getLocation] bx by
      set cost [list $load [expr {abs($bx - $x) + abs($by - $y)}]]
      if {$best == "" || [lindex $cost 0] < [lindex $lowest 0] ||
          ([lindex $cost 0] == [lindex $lowest 0] && [lindex $cost 1] < [lindex $lowest 1])} {
        set best $buffer
        set lowest $cost
      }
    }
    if {$best == ""} {
      utl::error FLW 302 "No ungated leaf of the tree of $port for $name."
    }
    set feed [feed_net $best $levels]
    dict incr used [$feed getName]
    set buffer [odb::dbInst_create $block $master "sram_clock_buffer_$count"]
    set output [odb::dbNet_create $block "sram_clock_$count"]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $output
    $pin connect $output
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    incr count
  }
  utl::info FLW 303 "Hung $count SRAM clock pins on the register tree."
}
