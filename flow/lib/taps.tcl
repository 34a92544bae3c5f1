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
