# -----------------------------------------------------------------------------
# place.tcl
# Top placement, scan stitching and design repair
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
open_stage $build_dir/2_floorplan.odb

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Write bus repeaters
# -----------------------------------------------------------------------------

# The write bus runs from the band over the whole stack, on M7 above the
# lanes, where no cell can stand. Each bit gets a repeater above each lane,
# straight over its pin, driving that lane's pin and the next repeater; the
# first stands at the south edge of the band and parts the bus from the
# engine's own loads. They are fixed before global placement, so that the
# placer and its repairs build around them. They are LVT BUFx16f, since the
# bus to lane 3 was the last path to miss once the engine met timing.
set repeater_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set repeater_width  [$repeater_master getWidth]
set site_step       [[[lindex [$block getRows] 0] getSite] getWidth]
set lanes [lmap name $lane_names {$block findInst $name}]

# Taken stretches of each row, from taps and endcaps
set taken {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc free_place {x0 rows width} {
  global taken site_step
  foreach row $rows {
    set y [[$row getBBox] yMin]
    set origin [[$row getBBox] xMin]
    for {set step 0} {$step < 200} {incr step} {
      foreach sign {1 -1} {
        set x [expr {$origin + (($x0 - $origin) / $site_step + $sign * $step) * $site_step}]
        if {$x < $origin || $x + $width > [[$row getBBox] xMax]} { continue }
        set clear 1
        if {[dict exists $taken $y]} {
          foreach span [dict get $taken $y] {
            lassign $span a b
            if {$x < $b && $x + $width > $a} { set clear 0; break }
          }
        }
        if {$clear} {
          dict lappend taken $y [list $x [expr {$x + $width}]]
          return [list $x $y [$row getOrient]]
        }
      }
    }
  }
  return {}
}

set repeaters 0
foreach pin [[lindex $lanes 0] getITerms] {
  set name [[$pin getMTerm] getName]
  if {![string match wr_* $name]} { continue }
  set net [$pin getNet]
  if {$net == "NULL"} { continue }
  for {set index 0} {$index < 4} {incr index} {
    set load [[lindex $lanes $index] findITerm $name]
    if {[$load getNet] != $net} { break }
    lassign [$load getAvgXY] found x y
    if {$index == 0} {
      set top [expr {$y + 20000}]
    } else {
      set top [[[lindex $lanes [expr {$index - 1}]] getBBox] yMin]
    }
    set rows {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] >= $y && [$box yMax] <= $top && [$box xMin] <= $x && [$box xMax] >= $x} { lappend rows $row }
    }
    set place [free_place $x [lsort -command [list apply {{y a b} {
      expr {abs([[$a getBBox] yMin] - $y) < abs([[$b getBBox] yMin] - $y) ? -1 : 1}
    }} [expr {($y + $top) / 2}]] $rows] $repeater_width]
    if {$place == {}} { utl::error FLW 221 "No room for the repeater of $name above u_lane$index." }

    set repeater [odb::dbInst_create $block $repeater_master "write_repeater_${index}_[$net getId]"]
    # Net names differ from instance names, which SPEF readers would confuse.
    set output [odb::dbNet_create $block "write_bus_${index}_[$net getId]"]
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $output
    # This lane and every later one move onto the repeater's output.
    for {set later $index} {$later < 4} {incr later} {
      set moved [[lindex $lanes $later] findITerm $name]
      $moved disconnect
      $moved connect $output
    }
    lassign $place px py orient
    $repeater setOrient $orient
    $repeater setLocation $px $py
    $repeater setPlacementStatus FIRM
    incr repeaters
    set net $output
  }
}
utl::info FLW 220 "Added $repeaters write bus repeaters in the channels."

# The bus registers, with the inverter or buffer behind each, stand at the
# south edge of the band straight above lane 0's pins.
set lane0 [lindex $lanes 0]
set south_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] > [[$lane0 getBBox] yMax] && [$box yMin] < [[$lane0 getBBox] yMax] + 20000} {
    lappend south_rows $row
  }
}
set south_rows [lsort -command [list apply {{a b} {
  expr {[[$a getBBox] yMin] < [[$b getBBox] yMin] ? -1 : 1}
}}] $south_rows]
set anchored 0
foreach pin [$lane0 getITerms] {
  if {![string match wr_* [[$pin getMTerm] getName]] || [$pin getNet] == "NULL"} { continue }
  lassign [$pin getAvgXY] found x y
  set net [$pin getNet]
  for {set depth 0} {$depth < 5} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver == ""} { break }
    if {![string match write_repeater_* [$driver getName]]} {
      if {[$driver isFixed]} { break }
      set place [free_place $x $south_rows [[$driver getMaster] getWidth]]
      if {$place == {}} { break }
      lassign $place px py orient
      $driver setOrient $orient
      $driver setLocation $px $py
      $driver setPlacementStatus FIRM
      incr anchored
      if {[string match SDF* [[$driver getMaster] getName]]} { break }
    }
    set input [lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set net [$input getNet]
  }
}
utl::info FLW 222 "Fixed $anchored bus registers and drivers above lane 0."

# Repairs would buffer these long segments in the strips, far off their way;
# each segment crosses one lane on M7 and needs no more than its repeater.
set_dont_touch [get_cells write_repeater_*]
set_dont_touch [get_nets write_bus_*]

# -----------------------------------------------------------------------------
# Slot marker fan-out
# -----------------------------------------------------------------------------

# key_slot enters at the middle of the stack and reaches every lane within its
# 450 ps budget only on a star: one repeater a lane in the west strip, beside
# the pin for the two middle lanes and halfway for the outer ones. The
# engine's own loads stay on the port's net.
set slot_net [$block findNet key_slot]
set slot_port_y [[[lindex [$slot_net getBTerms] 0] getBBox] yMin]
set strip_x [expr {round(($core_margin + $edge_strip / 2) * [$block getDbUnitsPerMicron])}]
foreach lane $lanes {
  set load [$lane findITerm key_slot]
  lassign [$load getAvgXY] found x y
  set distance [expr {abs($y - $slot_port_y)}]
  set aim [expr {$distance > 150000 ? ($y + $slot_port_y) / 2 : $slot_port_y}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $strip_x && [$box xMax] >= $strip_x && abs([$box yMin] - $aim) < 20000} { lappend rows $row }
  }
  set rows [lsort -command [list apply {{y a b} {
    expr {abs([[$a getBBox] yMin] - $y) < abs([[$b getBBox] yMin] - $y) ? -1 : 1}
  }} $aim] $rows]
  set place [free_place $strip_x $rows $repeater_width]
  if {$place == {}} { utl::error FLW 223 "No room for the slot repeater of [$lane getName]." }
  set name "slot_repeater_[string index [$lane getName] end]"
  set repeater [odb::dbInst_create $block $repeater_master $name]
  set output [odb::dbNet_create $block "slot_fanout_[string index [$lane getName] end]"]
  [$repeater findITerm A] connect $slot_net
  [$repeater findITerm Y] connect $output
  $load disconnect
  $load connect $output
  lassign $place px py orient
  $repeater setOrient $orient
  $repeater setLocation $px $py
  $repeater setPlacementStatus FIRM
}
set_dont_touch [get_cells slot_repeater_*]
set_dont_touch [get_nets slot_fanout_*]

# Port buffers, placed in the edge strips
buffer_ports -inputs -outputs

# Global placement
set place_density 0.60
global_placement -timing_driven -density $place_density

# Scan chains by location
stitch_scan_chains $scan_chains $first_stage_name $report_dir/scan_chains.rpt


# Repair and legalization
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# Results
save_stage 3_place
estimate_parasitics -placement
report_stage_timing 3_place
report_design_area
