# -----------------------------------------------------------------------------
# top_ir.tcl
# Top static drop with each lane drawn at its feeds
# -----------------------------------------------------------------------------

package require json

set started [clock milliseconds]

proc elapsed {} { return [format "%.0f s" [expr {([clock milliseconds] - $::started) / 1000.0}]] }

proc fail {message} {
  puts "FAIL top_ir: $message"
  exit 1
}

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
  return $::env($name)
}

proc open_input {path} {
  if {![file isfile $path]} { fail "$path is missing" }
  return [open $path]
}

set odb_file    [input TOP_IR_ODB]
set power_file  [input TOP_IR_POWER]
set source_file [input TOP_IR_SOURCES]
set settings    [input TOP_IR_SETTINGS]
set lane_report [input TOP_IR_LANE_REPORT]
set lane_master [input TOP_IR_LANE_MASTER]
set volts       [input TOP_IR_VOLTS]
set out_dir     [input TOP_IR_DIR]
set rails       {VDD VSS}
file mkdir $out_dir

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

# Macro power and the drop limit, from the [power] and [limits] tables.
# Any other key in [power] would change what the command solves, so it is
# refused rather than left out.
set macro_watts [dict create]
set limit_pct ""
foreach path $settings {
  set handle [open_input $path]
  set table ""
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    set text [string trim [regsub {#.*$} $line ""]]
    if {$text eq ""} continue
    if {[regexp {^\[+([^\]]+)\]+$} $text -> table]} continue
    switch -- $table {
      power {
        if {![regexp {^macro_mw\.([A-Za-z0-9_]+)\s*=\s*([0-9.eE+-]+)$} $text -> master milliwatts]
            || ![string is double -strict $milliwatts]} {
          fail "$path:$number: unparsed line in \[power\]: $line"
        }
        dict set macro_watts $master [expr {$milliwatts / 1000.0}]
      }
      limits {
        if {[regexp {^ir_drop_pct\s*=\s*(\S+)$} $text -> value]} {
          if {![string is double -strict $value] || $limit_pct ne ""} { fail "$path:$number: bad ir_drop_pct: $line" }
          set limit_pct $value
        }
      }
    }
  }
  close $handle
}
if {$limit_pct eq ""} { fail "no ir_drop_pct in $settings" }
if {![dict exists $macro_watts $lane_master] || [dict get $macro_watts $lane_master] <= 0} {
  fail "no macro_mw.$lane_master in $settings: the lane's views carry no power"
}
set lane_watts [dict get $macro_watts $lane_master]

# Feed points
set sources [dict create]
set handle [open_input $source_file]
set number 0
set rail ""
set table ""
while {[gets $handle line] >= 0} {
  incr number
  set text [string trim [regsub {#.*$} $line ""]]
  if {$text eq ""} continue
  if {[regexp {^\[([^\]]+)\]$} $text -> table]} {
    if {$table ne "power"} { fail "$source_file:$number: unexpected table: $line" }
    continue
  }
  if {$table eq "power" && $rail eq "" && [regexp {^sources\.([A-Za-z0-9_]+)\s*=\s*\[$} $text -> rail]} {
    if {[dict exists $sources $rail]} { fail "$source_file:$number: $rail given twice" }
    dict set sources $rail {}
  } elseif {$rail ne "" && [regexp {^\[\s*"([A-Za-z0-9]+)"\s*,\s*([0-9.]+)\s*,\s*([0-9.]+)\s*\],?$} $text -> layer x y]} {
    dict lappend sources $rail [list $layer $x $y]
  } elseif {$rail ne "" && $text eq "\]"} {
    set rail ""
  } else {
    fail "$source_file:$number: unparsed line: $line"
  }
}
close $handle
if {$rail ne ""} { fail "$source_file: list of $rail is not closed" }
foreach rail $rails {
  if {![dict exists $sources $rail] || [llength [dict get $sources $rail]] == 0} {
    fail "$source_file has no feed points for $rail"
  }
}

# The lane's own worst drop on each rail
set handle [open_input $lane_report]
if {[catch {json::json2dict [read $handle]} report]} { fail "$lane_report: $report" }
close $handle
set lane_pct [dict create]
set lane_points [dict create]
if {[catch {dict get $report name} lane_name] || $lane_name ne $lane_master} { fail "$lane_report is not a report of $lane_master" }
if {[catch {dict get $report checks ir} lane_ir]} { fail "$lane_report has no ir check" }
if {[dict get $lane_ir status] ni {pass fail}} { fail "$lane_report: ir check is [dict get $lane_ir status]" }
foreach item [dict get $lane_ir items] {
  if {[regexp {^drop/(\S+)$} [dict get $item name] -> rail]} {
    if {![regexp {^([0-9.]+) %} [dict get $item text] -> value]} {
      fail "$lane_report: unparsed drop: [dict get $item text]"
    }
    dict set lane_pct $rail $value
  }
}
foreach note [dict get $lane_ir notes] {
  foreach {whole rail count} [regexp -all -inline {([A-Za-z0-9_]+) at the ([0-9]+) points} $note] {
    dict set lane_points $rail $count
  }
}
foreach rail $rails {
  if {![dict exists $lane_pct $rail]} { fail "$lane_report has no drop for $rail" }
  if {![dict exists $lane_points $rail]} { fail "$lane_report does not say how many points fed $rail" }
}

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

if {![file isfile $odb_file]} { fail "$odb_file is missing" }
read_db $odb_file
set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# Sheet and cut resistances of ASAP7 as the sign-off command sets them,
# whatever the database holds
set ohms {
  V0 0.0    M1 1.268  V1 17.2   M2 0.832  V2 17.2   M3 0.654  V3 17.2
  M4 0.487  V4 11.8   M5 0.463  V5 11.8   M6 0.38   V6 8.2    M7 0.401
  V7 8.2    M8 0.401  V8 6.3    M9 0.401  V9 6.3    Pad 0.401
}
dict for {layer value} $ohms {
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer eq "NULL"} { fail "layer $layer is not in the database" }
  $tech_layer setResistance $value
}

foreach net [$block getNets] {
  switch -- [$net getSigType] {
    POWER  { set_pdnsim_net_voltage -net [$net getName] -voltage $volts }
    GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
  }
}

# -----------------------------------------------------------------------------
# Instance power
# -----------------------------------------------------------------------------

# Each row's total, with the macro power of its master added as the command
# adds it. The lane's share is drawn at its feeds below, not at the lane.
set handle [open_input $power_file]
gets $handle header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  fail "$power_file: unexpected header: $header"
}
set power [dict create]
set number 1
while {[gets $handle line] >= 0} {
  incr number
  set fields [split $line "\t"]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    fail "$power_file:$number: unparsed line: $line"
  }
  dict set power [lindex $fields 0] [list [lindex $fields 1] [lindex $fields 5]]
}
close $handle

set lanes {}
set top_watts 0.0
set powered 0
foreach inst [$block getInsts] {
  set name   [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {![dict exists $power $name]} { fail "$name is not in $power_file" }
  lassign [dict get $power $name] cell watts
  if {$cell ne $master} { fail "$name is $master in the layout and $cell in $power_file" }
  dict unset power $name
  if {$master eq $lane_master} {
    lappend lanes $inst
    if {$watts != 0} { fail "$name has $watts W of its own in $power_file" }
    continue
  }
  if {[dict exists $macro_watts $master]} { set watts [expr {$watts + [dict get $macro_watts $master]}] }
  if {$watts != 0} {
    psm::set_inst_power $inst [sta::cmd_scene] $watts
    set top_watts [expr {$top_watts + $watts}]
    incr powered
  }
}
if {[dict size $power] > 0} {
  fail "[dict size $power] instances of $power_file are not in the layout, such as [lindex [dict keys $power] 0]"
}
if {[llength $lanes] == 0} { fail "no instance of $lane_master in $odb_file" }
puts [format "Top cells and macros: %d powered, %.2f mW" $powered [expr {$top_watts * 1000}]]

# -----------------------------------------------------------------------------
# Lane loads
# -----------------------------------------------------------------------------

# Each rail's load is a master whose only pin is a small M6 box. One is
# placed on every crossing of a top M7 strap with a lane pin stripe of the
# same rail, so the lane's current enters where the top feeds it.
set load_size 72
set lef_file [file join $out_dir top_ir_loads.lef]
set handle [open $lef_file w]
puts $handle "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $handle "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
set side [expr {double($load_size) / $dbu}]
foreach rail $rails use {POWER GROUND} {
  puts $handle "MACRO top_ir_load_$rail\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE $side BY $side ;"
  puts $handle "  PIN $rail\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
  puts $handle "        RECT 0 0 $side $side ;\n    END\n  END $rail\nEND top_ir_load_$rail\n"
}
puts $handle "END LIBRARY"
close $handle
read_lef -library $lef_file

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set x0 [expr {max($ax0, $bx0)}]; set y0 [expr {max($ay0, $by0)}]
  set x1 [expr {min($ax1, $bx1)}]; set y1 [expr {min($ay1, $by1)}]
  if {$x0 >= $x1 || $y0 >= $y1} { return {} }
  return [list $x0 $y0 $x1 $y1]
}

set loads [dict create]
foreach rail $rails {
  set net [$block findNet $rail]
  if {$net eq "NULL"} { fail "no net $rail" }
  set straps {}
  set vias [dict create]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        if {[[$via getBottomLayer] getName] eq "M6" && [[$via getTopLayer] getName] eq "M7"} {
          dict lappend vias [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      } elseif {[[$box getTechLayer] getName] eq "M7"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set master [$db findMaster top_ir_load_$rail]
  dict set loads $rail {}
  foreach lane $lanes {
    set lane_name [$lane getName]
    if {[$lane getOrient] ne "R0"} { fail "$lane_name is placed [$lane getOrient]; only R0 is handled" }
    lassign [$lane getLocation] lane_x lane_y
    set outline [$lane getBBox]
    set outline [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]
    # The solver would join all of a block's pin shapes at one node in its
    # middle, a path that the lane does not have. So the pins become plain
    # wires of the net and the lane is taken off it.
    set stripes {}
    set wire [odb::dbSWire_create $net ROUTED]
    foreach iterm [$lane getITerms] {
      if {[$iterm getNet] ne $net} continue
      foreach pin [[$iterm getMTerm] getMPins] {
        foreach box [$pin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL"} continue
          set shape [list [expr {[$box xMin] + $lane_x}] [expr {[$box yMin] + $lane_y}] \
                          [expr {[$box xMax] + $lane_x}] [expr {[$box yMax] + $lane_y}]]
          odb::dbSBox_create $wire $layer {*}$shape STRIPE
          if {[$layer getName] eq "M6"} { lappend stripes $shape }
        }
      }
      $iterm disconnect
    }
    if {[llength $stripes] == 0} { fail "$lane_name has no M6 pin on $rail" }

    set crossings {}
    foreach stripe $stripes {
      foreach strap $straps {
        set cross [overlap $stripe $strap]
        if {$cross ne ""} { set cross [overlap $cross $outline] }
        if {$cross eq ""} continue
        lassign $cross x0 y0 x1 y1
        set fed 0
        dict for {vx column} $vias {
          if {$vx < $x0 || $vx > $x1} continue
          foreach vy $column { if {$vy >= $y0 && $vy <= $y1} { set fed 1 } }
        }
        if {!$fed} { fail "$lane_name: $rail crossing at ([expr {($x0 + $x1) / 2.0 / $dbu}], [expr {($y0 + $y1) / 2.0 / $dbu}]) has no M6 to M7 via" }
        lappend crossings [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
      }
    }
    set count [llength $crossings]
    if {$count == 0} { fail "$lane_name: no M7 strap of $rail crosses its M6 pins" }
    if {[dict get $lane_points $rail] != $count} {
      fail "$lane_name: $count $rail crossings, but the lane's own run was fed at [dict get $lane_points $rail] points"
    }
    set share [expr {$lane_watts / $count}]
    set index 0
    foreach point $crossings {
      lassign $point x y
      set load [odb::dbInst_create $block $master "top_ir_${rail}_${lane_name}_$index"]
      $load setLocation [expr {$x - $load_size / 2}] [expr {$y - $load_size / 2}]
      $load setPlacementStatus FIRM
      [$load findITerm $rail] connect $net
      psm::set_inst_power $load [sta::cmd_scene] $share
      dict lappend loads $rail [$load getName]
      incr index
    }
    puts [format "%s %s: %d crossings, %.3f mW each" $lane_name $rail $count [expr {$share * 1000}]]
  }
}

# -----------------------------------------------------------------------------
# Feed points
# -----------------------------------------------------------------------------

# The solver feeds a net over all its block pins, so these become wires and
# each feed point becomes a pin box the width of the wire that it lies on.
foreach rail $rails {
  set net [$block findNet $rail]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set wires [dict create]
  foreach shape [$net getSWires] {
    foreach box [$shape getWires] {
      if {![$box isVia]} { dict lappend wires [[$box getTechLayer] getName] $box }
    }
  }
  set boxes {}
  foreach source [dict get $sources $rail] {
    lassign $source layer x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    if {![dict exists $wires $layer]} { fail "feed point $layer ($source): $rail has no $layer wire" }
    set found ""
    foreach box [dict get $wires $layer] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set found $box
        break
      }
    }
    if {$found eq ""} { fail "feed point $layer ($source) is on no $rail wire" }
    set half [expr {min([$found getDX], [$found getDY]) / 2}]
    lappend boxes [list [$found getTechLayer] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} { set port [odb::dbBTerm_create $net top_ir_source] }
  set pin [odb::dbBPin_create $port]
  foreach box $boxes { odb::dbBox_create $pin {*}$box }
  $pin setPlacementStatus FIRM
  puts "$rail: [llength $boxes] feed points"
}

# -----------------------------------------------------------------------------
# Analysis
# -----------------------------------------------------------------------------

set results {}
foreach rail $rails {
  set voltage_file [file join $out_dir $rail.voltage.csv]
  set current_file [file join $out_dir $rail.current.csv]
  file delete -force $voltage_file $current_file
  puts "$rail: solving at [elapsed]"
  if {[catch {
    analyze_power_grid -net $rail -voltage_file $voltage_file -enable_em -em_outfile $current_file
  } message]} { fail "$rail: analysis failed: $message" }

  set ground [expr {[[$block findNet $rail] getSigType] eq "GROUND"}]
  set kinds [dict create]
  foreach name [dict get $loads $rail] { dict set kinds $name load }
  foreach lane $lanes { dict set kinds [string map {\\ {}} [$lane getName]] lane }
  set worst [dict create load {0 {}} cell {0 {}}]
  set seen 0
  set handle [open_input $voltage_file]
  gets $handle header
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} { fail "$voltage_file: unexpected header: $header" }
  set number 1
  while {[gets $handle line] >= 0} {
    incr number
    set fields [split $line ","]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      fail "$voltage_file:$number: unparsed line: $line"
    }
    lassign $fields name terminal layer x y value
    set drop [expr {$ground ? $value : $volts - $value}]
    set kind [expr {[dict exists $kinds $name] ? [dict get $kinds $name] : "cell"}]
    if {$kind eq "lane"} continue
    if {$kind eq "load"} { incr seen }
    if {$drop > [lindex [dict get $worst $kind] 0]} { dict set worst $kind [list $drop "$name ($x, $y)"] }
  }
  close $handle
  set expected [llength [dict get $loads $rail]]
  if {$seen != $expected} { fail "$rail: [expr {$expected - $seen}] of $expected lane loads have no solved voltage" }

  # Each lane's whole current must enter through its M6 to M7 vias.
  set through [dict create]
  foreach lane $lanes { dict set through [$lane getName] 0.0 }
  set handle [open_input $current_file]
  gets $handle header
  while {[gets $handle line] >= 0} {
    if {![string match "M6,*,M7,*" $line] && ![string match "M7,*,M6,*" $line]} continue
    lassign [split $line ","] layer x y - - - amps
    set x [expr {$x * $dbu}]
    set y [expr {$y * $dbu}]
    foreach lane $lanes {
      set outline [$lane getBBox]
      if {$x >= [$outline xMin] && $x <= [$outline xMax] && $y >= [$outline yMin] && $y <= [$outline yMax]} {
        dict set through [$lane getName] [expr {[dict get $through [$lane getName]] + abs($amps)}]
      }
    }
  }
  close $handle
  set drawn [expr {$lane_watts / $volts}]
  dict for {lane_name amps} $through {
    puts [format "%s %s: %.4f A through its crossings for %.4f A drawn" $lane_name $rail $amps $drawn]
    if {$amps < 0.99 * $drawn} { fail "$rail: $lane_name takes [format %.4f $amps] A at its crossings, not [format %.4f $drawn]" }
  }
  lappend results $rail $worst
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

proc pct {volts drop} { return [expr {100.0 * $drop / $volts}] }

# The specification's static drop per rail, of which the top's grid has the
# share in its limits and each lane 0.8%, judged by the lane's own run.
set total_pct 3.0

puts ""
puts [format "%-5s %10s %12s %9s %9s %9s  %s" rail top_cells top_crossing lane sum limit "worst crossing"]
set failed 0
set lines {}
foreach {rail worst} $results {
  lassign [dict get $worst cell] cell_drop cell_where
  lassign [dict get $worst load] load_drop load_where
  set cell_pct  [pct $volts $cell_drop]
  set load_pct  [pct $volts $load_drop]
  set own_pct   [dict get $lane_pct $rail]
  set sum_pct   [expr {$load_pct + $own_pct}]
  puts [format "%-5s %9.3f%% %11.3f%% %8.3f%% %8.3f%% %8.3f%%  %s" \
          $rail $cell_pct $load_pct $own_pct $sum_pct $limit_pct $load_where]
  lappend lines "FIGURE top_ir_${rail}_pct [format %.3f $load_pct]"
  lappend lines "FIGURE top_ir_${rail}_cells_pct [format %.3f $cell_pct]"
  lappend lines "FIGURE top_ir_${rail}_total_pct [format %.3f $sum_pct]"
  foreach {what value bound where} [list "top grid at the lane feeds" $load_pct $limit_pct $load_where \
                                         "top cells" $cell_pct $limit_pct $cell_where \
                                         "lane feeds plus lane" $sum_pct $total_pct $load_where] {
    if {$value <= $bound} {
      lappend lines [format "PASS top_ir %s %s: %.3f %% (at most %s)" $rail $what $value $bound]
    } else {
      lappend lines [format "FAIL top_ir %s %s: %.3f %% (at most %s) at %s" $rail $what $value $bound $where]
      set failed 1
    }
  }
}
puts ""
puts [join $lines "\n"]
puts [format "Runtime %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
exit $failed
