# -----------------------------------------------------------------------------
# scan.tcl
# Scan flop swap and stitching by location
# -----------------------------------------------------------------------------

# Plain flop to scan flop of the same drive and threshold
proc scan_master_for {name} {
  if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(R|L|SL)$} $name -> drive flavor]} {
    return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  }
  return NULL
}

# Swap every DFFHQN for SDFH, SE on the scan enable, SI on one tie net
proc swap_scan_flops {scan_enable tie_master} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]

  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_master] scan_tie_low]
  set tie_net [odb::dbNet_create $block scan_tie_low]
  [$tie findITerm L] connect $tie_net

  # swapMaster refuses masters with more pins (ODB-0045), so each flop is
  # rebuilt under its own name with its nets.
  set swapped 0
  foreach inst [$block getInsts] {
    set master [scan_master_for [[$inst getMaster] getName]]
    if {$master == "NULL"} { continue }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      if {$net != "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $enable_net
    [$scan findITerm SI] connect $tie_net
    incr swapped
  }
  utl::info FLW 1 "Swapped $swapped flops for scan flops."
  return $swapped
}

# Clock port behind a register's clock pin, through buffers and gates
proc clock_port_of {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net == "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver == ""} { return "" }
    set cell [$driver getInst]
    set iterm ""
    foreach input {CLK A} {
      set term [$cell findITerm $input]
      if {$term != "NULL"} { set iterm $term; break }
    }
    if {$iterm == ""} { return "" }
  }
  return ""
}

# Chains by location: each clock gets its share of chains, each chain a band
# of rows run from west to east, so scan_in sits west and scan_out east.
# Bands are numbered north to south, as the scan pins are.
proc stitch_scan_chains {chains first_stage_pattern report} {
  set block [ord::get_db_block]

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend flops [clock_port_of $inst] $inst
    }
  }

  # chains is a list of {clock {chain index ...}}
  set file [open $report w]
  foreach {clock indices} $chains {
    if {![dict exists $flops $clock]} {
      utl::error FLW 2 "No scan flop is clocked by $clock."
    }
    set members [dict get $flops $clock]
    set by_height [lsort -command compare_north_first $members]
    set count [llength $indices]
    set total [llength $by_height]
    for {set band 0} {$band < $count} {incr band} {
      set first [expr {$band * $total / $count}]
      set last  [expr {($band + 1) * $total / $count - 1}]
      set chain [lsort -command compare_west_first [lrange $by_height $first $last]]
      set chain [move_first_stage_off_end $chain $first_stage_pattern]
      set index [lindex $indices $band]
      connect_chain $block $chain $index
      puts $file "chain $index clock $clock length [llength $chain]"
      foreach inst $chain { puts $file "  [$inst getName]" }
    }
  }
  close $file

  # Drop the tie once nothing reads it.
  set tie_net [$block findNet scan_tie_low]
  if {$tie_net != "NULL" && [llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [$block findInst scan_tie_low]
    odb::dbNet_destroy $tie_net
  }
}

proc compare_north_first {a b} {
  set ya [lindex [$a getLocation] 1]
  set yb [lindex [$b getLocation] 1]
  if {$ya == $yb} { return [compare_west_first $a $b] }
  return [expr {$ya > $yb ? -1 : 1}]
}

proc compare_west_first {a b} {
  set xa [lindex [$a getLocation] 0]
  set xb [lindex [$b getLocation] 0]
  if {$xa == $xb} { return [string compare [$a getName] [$b getName]] }
  return [expr {$xa < $xb ? -1 : 1}]
}

# A chain must not end on a synchronizer's first stage, which would put that
# flop on a scan output and break the crossing check.
proc move_first_stage_off_end {chain pattern} {
  set last [expr {[llength $chain] - 1}]
  for {set i $last} {$i >= 0} {incr i -1} {
    if {![string match $pattern [[lindex $chain $i] getName]]} { break }
  }
  if {$i < 0 || $i == $last} { return $chain }
  set keep [lindex $chain $i]
  return [concat [lreplace $chain $i $i] [list $keep]]
}

proc connect_chain {block chain index} {
  set scan_in  [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]

  set net [$scan_in getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $net
  }
  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net == "NULL"} {
      set net [odb::dbNet_create $block "scan_[$inst getId]_qn"]
      $qn connect $net
    }
  }

  # The port was tied low in the netlist; it now reads the last flop.
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$old != "NULL"} { drop_dead_tie $old }
}

# Remove a tie cell whose net no longer reaches a load or port
proc drop_dead_tie {net} {
  if {[llength [$net getBTerms]] > 0} { return }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
  }
  if {$loads > 0} { return }
  if {$driver != "" && [string match TIE* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}
