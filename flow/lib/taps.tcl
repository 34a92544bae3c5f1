# -----------------------------------------------------------------------------
# taps.tcl
# Taps for row pieces that the tap step skips
# -----------------------------------------------------------------------------

# The tap step leaves row pieces under 14 um beside a macro without a tap.
# Each such piece gets one at its west end and then one every spacing.
proc add_missing_taps {master spacing} {
  set block [ord::get_db_block]
  set tap_master [[ord::get_db] findMaster $master]
  set tap_width [$tap_master getWidth]
  set step [expr {int($spacing * [$block getDbUnitsPerMicron])}]

  set taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] == $master} {
      dict lappend taps [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0]
    }
  }

  set added 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y  [$box yMin]
    if {$x1 - $x0 < $tap_width} { continue }
    set covered 0
    if {[dict exists $taps $y]} {
      foreach x [dict get $taps $y] {
        if {$x >= $x0 && $x < $x1} { set covered 1; break }
      }
    }
    if {$covered} { continue }
    set site [[$row getSite] getWidth]
    for {set x $x0} {$x + $tap_width <= $x1} {incr x $step} {
      set x [expr {$x0 + (($x - $x0) / $site) * $site}]
      set tap [odb::dbInst_create $block $tap_master "TAP_ROW_[$row getName]_$added"]
      $tap setOrient [$row getOrient]
      $tap setLocation $x $y
      $tap setPlacementStatus LOCKED
      incr added
    }
  }
  utl::info FLW 30 "Added $added taps in row pieces without one."
  return $added
}

# Every port but those named gets a buffer of its own between it and any
# logic, since repair leaves a port that meets timing wired straight to a
# gate. Inputs are buffered after the port, outputs before it.
proc buffer_bare_ports {skip buffer_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net == "NULL" || [$bterm getName] in $skip || [$bterm getSigType] in {POWER GROUND}} { continue }
    set bare 0
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
    }
    if {!$bare} { continue }
    set box [$bterm getBBox]
    set location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
                       [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
    insert_buffer -buffer_cell $buffer_name -net [get_nets [$net getName]] -location $location \
      -buffer_name port_buffer -net_name port_buffer
    incr added
  }
  utl::info FLW 120 "Buffered $added ports that met logic directly."
}
