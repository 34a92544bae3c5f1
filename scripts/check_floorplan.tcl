# -----------------------------------------------------------------------------
# check_floorplan.tcl
# Placed design against floorplan and scan targets
# -----------------------------------------------------------------------------

set block_name $::env(CHECK_BLOCK)
source $::env(CHECK_SETUP)
if {[info exists ::env(CHECK_OVERRIDE)] && $::env(CHECK_OVERRIDE) != ""} {
  source $::env(CHECK_OVERRIDE)
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $voltage_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach view $::env(CHECK_VIEWS) {
  read_lef [expr {[file exists $view] ? $view : "$platform_dir/lef/$view.lef"}]
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures 0

# -----------------------------------------------------------------------------
# Targets of each level
# -----------------------------------------------------------------------------

proc masters_of {insts master} {
  set found {}
  foreach inst $insts {
    if {[[$inst getMaster] getName] == $master} { lappend found $inst }
  }
  return $found
}

proc x_range {insts} {
  set low  [lindex [lsort -integer [lmap inst $insts {[$inst getBBox] xMin}]] 0]
  set high [lindex [lsort -integer [lmap inst $insts {[$inst getBBox] xMax}]] end]
  return [list [um $low] [um $high]]
}

# Standard cell area over row area inside a box
proc cell_density {x0 y0 x1 y1} {
  set cells 0.0
  foreach inst $::stdcells {
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
      set cells [expr {$cells + double([$box getDX]) * [$box getDY]}]
    }
  }
  set rows 0.0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
    set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
    if {$dx > 0 && $dy > 0} { set rows [expr {$rows + double($dx) * $dy}] }
  }
  return [expr {$rows > 0 ? $cells / $rows : 0}]
}

switch $block_name {
  msl_lane {
    set routing_top       M6
    set supply_pin_layers M6
    set paired_masters    [list $fold_master $cuckoo_master]
    set utilization_excludes {}
    set pin_sides {key_* west scan_in* west res_* east scan_out* east clk north rst_n north scan_en north wr_* north}

    proc pin_ranges {} {
      set centre [expr {[um [$::die xMax]] / 2}]
      set fold   [masters_of $::macros $::fold_master]
      set cuckoo [masters_of $::macros $::cuckoo_master]
      return [list clk x [expr {$centre - 2}] [expr {$centre + 2}] \
                   rst_n x [expr {$centre - 12}] [expr {$centre + 12}] \
                   scan_en x [expr {$centre - 12}] [expr {$centre + 12}] \
                   wr_fold_* x {*}[x_range $fold] wr_cuckoo_* x {*}[x_range $cuckoo]]
    }

    proc macro_rules {macros} {
      set fold   [masters_of $macros $::fold_master]
      set cuckoo [masters_of $macros $::cuckoo_master]
      verdict macro_count [expr {[llength $fold] == 8 && [llength $cuckoo] == 16}] \
        "[llength $fold] fold and [llength $cuckoo] cuckoo macros"

      # Source table in the north row, fold region west of the cuckoo region
      set wrong 0
      foreach inst $fold {
        regexp $::fold_role_pattern [string map {\\ {}} [$inst getName]] -> table way bank
        set north [expr {[[$inst getBBox] yMin] > [lindex [lsort -integer [lmap i $fold {[$i getBBox] yMin}]] 0]}]
        if {$north != ($table == $::fold_north_table)} { incr wrong }
      }
      lassign [x_range $fold] fold_low fold_high
      lassign [x_range $cuckoo] cuckoo_low cuckoo_high
      verdict fold_rows [expr {$wrong == 0 && $fold_high < $cuckoo_low}] \
        "$wrong fold macros in the wrong row, fold [format %.1f-%.1f $fold_low $fold_high], cuckoo [format %.1f-%.1f $cuckoo_low $cuckoo_high]"

      # Cuckoo pin channels: between each MY column and its R0 partner
      set columns [lsort -integer -unique [lmap inst $cuckoo {[$inst getBBox] xMax}]]
      set y0 [lindex [lsort -integer [lmap inst $cuckoo {[$inst getBBox] yMin}]] 0]
      set y1 [lindex [lsort -integer [lmap inst $cuckoo {[$inst getBBox] yMax}]] end]
      set densities {}
      foreach inst $cuckoo {
        if {[$inst getOrient] != "MY"} { continue }
        set x0 [[$inst getBBox] xMax]
        if {[dict exists $densities $x0]} { continue }
        set x1 [expr {$x0 + round($::channel_width * $::dbu)}]
        dict set densities $x0 [cell_density $x0 $y0 $x1 $y1]
      }
      set worst [tcl::mathfunc::max {*}[dict values $densities]]
      verdict cuckoo_channels [expr {[dict size $densities] == 2 && $worst < $::cuckoo_channel_density}] \
        [format "densities %s, limit %.0f %%" [lmap d [dict values $densities] {format %.1f%% [expr {100 * $d}]}] [expr {100 * $::cuckoo_channel_density}]]
    }

    proc block_rules {} {}
  }
  msl_top {
    set routing_top       M7
    set supply_pin_layers M9
    set paired_masters    [list $shadow_master]
    set utilization_excludes [list $lane_master]
    set pin_sides {key* west scan_in* west clk west rst_n west scan_en west res* east scan_out* east reg_* north}

    proc lane_box {index} { return [[[ord::get_db_block] findInst u_lane$index] getBBox] }

    proc pin_ranges {} {
      set ranges {}
      foreach index {0 1 2 3} {
        set box [lane_box $index]
        lappend ranges key${index}_* y [um [$box yMin]] [um [$box yMax]]
        lappend ranges res${index}_* y [um [$box yMin]] [um [$box yMax]]
      }
      set middle [expr {([um [[lane_box 1] yMin]] + [um [[lane_box 2] yMax]]) / 2}]
      foreach port {clk rst_n key_slot scan_en} {
        lappend ranges $port y [expr {$middle - 6}] [expr {$middle + 6}]
      }
      return $ranges
    }

    proc macro_rules {macros} {
      set shadows [masters_of $macros $::shadow_master]
      set counts  [masters_of $macros $::count_master]
      set lanes   [masters_of $macros $::lane_master]
      verdict macro_count [expr {[llength $shadows] == 8 && [llength $counts] == 1 && [llength $lanes] == 4}] \
        "[llength $shadows] shadows, [llength $counts] count macro, [llength $lanes] lanes"

      # Band: every SRAM above the lanes, within the band, counts at the east end
      set band_low [expr {[um [$::core yMax]] - $::band_height}]
      set outside 0
      foreach inst [concat $shadows $counts] {
        if {[um [[$inst getBBox] yMin]] < $band_low - 0.001} { incr outside }
      }
      set count_east [expr {[[[lindex $counts 0] getBBox] xMin] >= [lindex [lsort -integer [lmap i $shadows {[$i getBBox] xMax}]] end]}]
      verdict band [expr {$outside == 0 && $count_east}] \
        "$outside SRAMs below the band, count macro at the east end: $count_east"
    }

    proc block_rules {} {
      # Lanes: one abstract, R0, in order north to south, plain channels
      set faults {}
      set previous ""
      foreach index {0 1 2 3} {
        set inst [[ord::get_db_block] findInst u_lane$index]
        set box [$inst getBBox]
        if {[$inst getOrient] != "R0"} { lappend faults "u_lane$index [$inst getOrient]" }
        if {[$box xMin] != [[lane_box 0] xMin]} { lappend faults "u_lane$index off the stack" }
        if {$previous != ""} {
          set channel [um [expr {[$previous yMin] - [$box yMax]}]]
          if {$channel < 0 || $channel > $::lane_channel + 0.001} {
            lappend faults [format "channel above u_lane%d %.2f um" $index $channel]
          }
        }
        set previous $box
      }
      verdict lane_stack [expr {[llength $faults] == 0}] "[llength $faults] faults [lrange $faults 0 3]"

      # Edge strips for the port buffers
      set west [um [expr {[[lane_box 0] xMin] - [$::core xMin]}]]
      set east [um [expr {[$::core xMax] - [[lane_box 0] xMax]}]]
      verdict edge_strips [expr {$west >= $::edge_strip - 0.001 && $east >= $::edge_strip - 0.001}] \
        [format "west %.2f um, east %.2f um, target %.1f um" $west $east $::edge_strip]
    }
  }
  default {
    puts "No floorplan targets for $block_name."
    exit 1
  }
}

proc um {value} { return [expr {double($value) / $::dbu}] }

proc verdict {name ok detail} {
  puts [format "%-22s %-4s %s" $name [expr {$ok ? "ok" : "FAIL"}] $detail]
  if {!$ok} { incr ::failures }
}

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set macros {}
set stdcells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend stdcells $inst
  }
}
# Hardened blocks are left out of the top's figure, whose rows lie only
# around them.
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
foreach inst $macros {
  if {[[$inst getMaster] getName] in $utilization_excludes} {
    set area [expr {[um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    set core_area  [expr {$core_area - $area}]
    set macro_area [expr {$macro_area - $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]

# The floorplan aims at the target from the synthesized netlist; scan flops,
# taps and repair add a few points by placement.
set ceiling [expr {$target_utilization + 0.08}]
verdict utilization [expr {$utilization <= $ceiling}] \
  [format "%.1f %% of %.0f um2 (ceiling %.0f %%)" [expr {100 * $utilization}] $core_area [expr {100 * $ceiling}]]

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

set short_halo 0
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo == "NULL"} { incr short_halo; continue }
  foreach side [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] {
    if {[um $side] < $macro_halo - 0.001} { incr short_halo; break }
  }
}
verdict macro_halos [expr {$short_halo == 0}] "$short_halo of [llength $macros] macros without a $macro_halo um halo"

# Any standard cell inside a macro's keep-out
set intruders 0
set margin [expr {round($macro_halo * $dbu) - 1}]
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach inst $stdcells {
  set box [$inst getBBox]
  foreach keepout $boxes {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      incr intruders
      break
    }
  }
}
verdict keepouts [expr {$intruders == 0}] "$intruders cells inside a macro keep-out"

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------

set tapped {}
foreach inst $stdcells {
  if {[[$inst getMaster] getType] == "CORE_WELLTAP" || [[$inst getMaster] getName] == $tap_master} {
    dict lappend tapped [[$inst getBBox] yMin] [[$inst getBBox] xMin]
  }
}
set bare 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  if {[dict exists $tapped [$box yMin]]} {
    foreach x [dict get $tapped [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} { set covered 1; break }
    }
  }
  if {!$covered} { incr bare }
}
verdict row_taps [expr {$bare == 0}] "$bare of [llength [$block getRows]] rows without a tap"

# -----------------------------------------------------------------------------
# Pin sides and layers
# -----------------------------------------------------------------------------

proc side_of {bterm} {
  set box [$bterm getBBox]
  if {[$box xMin] <= [$::die xMin]} { return west }
  if {[$box xMax] >= [$::die xMax]} { return east }
  if {[$box yMax] >= [$::die yMax]} { return north }
  if {[$box yMin] <= [$::die yMin]} { return south }
  return inside
}

set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} { continue }
  set name [$bterm getName]
  set expected ""
  foreach {pattern side} $pin_sides {
    if {[string match $pattern $name]} { set expected $side; break }
  }
  incr pin_count
  if {$expected == "" || [side_of $bterm] != $expected} {
    lappend misplaced "$name:[side_of $bterm]"
    continue
  }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set wanted [expr {$expected in {west east} ? $pin_layer_horizontal : $pin_layer_vertical}]
  if {$layer != $wanted} { lappend misplaced "$name:$layer" }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] of $pin_count ports off their edge or layer [lrange $misplaced 0 4]"

# Ranges along an edge, in x or y
foreach {pattern axis low high} [pin_ranges] {
  set outside 0
  set count 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} { continue }
    incr count
    set box [$bterm getBBox]
    set at [um [expr {$axis == "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]]
    if {$at < $low - 0.001 || $at > $high + 0.001} { incr outside }
  }
  verdict "pins $pattern" [expr {$outside == 0 && $count > 0}] \
    [format "%d of %d outside %s %.2f to %.2f um" $outside $count $axis $low $high]
}

# -----------------------------------------------------------------------------
# Macro orientation
# -----------------------------------------------------------------------------

# Columns by x; each pair is an MY column, a channel and an R0 column, so
# that both columns' pins face the channel.
set columns {}
foreach inst $macros {
  if {[[$inst getMaster] getName] in $paired_masters} {
    dict lappend columns [[$inst getBBox] xMin] $inst
  }
}
set faults {}
set previous ""
foreach x [lsort -integer [dict keys $columns]] {
  set orients [lsort -unique [lmap inst [dict get $columns $x] {$inst getOrient}]]
  if {[llength $orients] != 1 || $orients ni {MY R0}} {
    lappend faults "column [format %.2f [um $x]] $orients"
    continue
  }
  if {$orients == "R0"} {
    if {$previous == ""} {
      lappend faults "column [format %.2f [um $x]] R0 without a facing MY column"
    } else {
      set gap [expr {[um $x] - [um [[[lindex [dict get $columns $previous] 0] getBBox] xMax]]}]
      if {$gap < $channel_width - 0.01 || $gap > $channel_width + 0.6} {
        lappend faults [format "channel at %.2f is %.2f um" [um $x] $gap]
      }
    }
    set previous ""
  } else {
    set previous $x
  }
}
verdict macro_orient [expr {[llength $faults] == 0}] \
  "[llength $faults] faults in [dict size $columns] columns [lrange $faults 0 3]"
macro_rules $macros

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

set plain 0
set scan_flops {}
foreach inst $stdcells {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name]} { incr plain }
  if {[string match SDF* $name]} { dict set scan_flops [$inst getName] 0 }
}
verdict scan_flops [expr {$plain == 0}] "$plain plain flops, [dict size $scan_flops] scan flops"

# Repair puts buffers on long and wide nets, so connections are followed
# through buffers and inverters.
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc loads_through_repeaters {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          lappend loads {*}[loads_through_repeaters [$output getNet]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] { lappend loads $bterm }
  return $loads
}

set enable_loads {}
foreach load [loads_through_repeaters [[$block findBTerm scan_en] getNet]] {
  if {[string match *dbITerm $load] && [[$load getMTerm] getName] == "SE"} {
    dict set enable_loads [[$load getInst] getName] 1
  }
}
set loose 0
foreach inst $stdcells {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $enable_loads [$inst getName]]} {
    incr loose
  }
}
verdict scan_enable [expr {$loose == 0}] "$loose scan flops with SE off scan_en"

# Follow each chain from its scan_in through SI and QN to its scan_out
set lengths {}
set chain_faults {}
foreach {clock indices} $scan_chains {
  foreach index $indices {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set last ""
    set ends 0
    while {1} {
      set next ""
      foreach load [loads_through_repeaters $net] {
        if {[string match *dbBTerm $load]} {
          if {[$load getName] == "scan_out\[$index\]"} { set ends 1 }
        } elseif {[[$load getMTerm] getName] == "SI"} {
          set next [$load getInst]
        }
      }
      if {$next == ""} { break }
      dict incr scan_flops [$next getName]
      incr length
      set last $next
      set net [[$next findITerm QN] getNet]
      if {$net == "NULL" || $length > 100000} { break }
    }
    if {!$ends} { lappend chain_faults "chain $index does not reach scan_out" }
    if {$last != "" && [string match $first_stage_name [$last getName]]} {
      lappend chain_faults "chain $index ends on [$last getName]"
    }
    lappend lengths $length
  }
}
set unchained 0
dict for {name count} $scan_flops {
  if {$count != 1} { incr unchained }
}
verdict scan_chains [expr {[llength $chain_faults] == 0 && $unchained == 0}] \
  "lengths {$lengths}, $unchained flops not on exactly one chain [lrange $chain_faults 0 3]"

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

set top_signal [lindex $signal_layers 1]
set top_clock  [lindex $clock_layers 1]
set top_level  [[[$block getTech] findLayer $top_signal] getRoutingLevel]
verdict signal_layers [expr {$top_signal == $routing_top && $top_clock == $routing_top}] \
  "signals to $top_signal, clock to $top_clock, target $routing_top"

set high 0
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set wire [$net getWire]
  if {$wire == "NULL"} { continue }
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} { continue }
    if {[[$shape getTechLayer] getRoutingLevel] > $top_level} { incr high; break }
  }
}
verdict wires_below [expr {$high == 0}] "$high nets with wires above $top_signal"

set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} { continue }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { dict set supply_layers [[$box getTechLayer] getName] 1 }
    }
  }
}
verdict supply_pins [expr {[dict keys $supply_layers] == $supply_pin_layers}] \
  "on [dict keys $supply_layers], target $supply_pin_layers"

block_rules

puts "floorplan check of $block_name: [expr {$failures ? "$failures FAILED" : "passed"}]"
exit [expr {$failures ? 1 : 0}]
