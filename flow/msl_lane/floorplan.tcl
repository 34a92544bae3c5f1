# -----------------------------------------------------------------------------
# floorplan.tcl
# Lane outline, macros, pins, taps, grid and scan flops
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
open_stage $netlist
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Outline from the netlist
# -----------------------------------------------------------------------------

set cell_area  0
set macro_area 0
set fold_macros   {}
set cuckoo_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  switch [$master getName] \
    $fold_master   { lappend fold_macros $inst } \
    $cuckoo_master { lappend cuckoo_macros $inst }
}
if {[llength $fold_macros] != 8 || [llength $cuckoo_macros] != 16} {
  utl::error FLW 100 "Expected 8 fold and 16 cuckoo macros, found [llength $fold_macros] and [llength $cuckoo_macros]."
}

set site NULL
foreach library [[ord::get_db] getLibs] {
  if {$site == "NULL"} { set site [$library findSite $site_name] }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set fold_master_width [expr {double([[[lindex $fold_macros 0] getMaster] getWidth]) / $dbu}]
set fold_master_height [expr {double([[[lindex $fold_macros 0] getMaster] getHeight]) / $dbu}]
set cuckoo_master_height [expr {double([[[lindex $cuckoo_macros 0] getMaster] getHeight]) / $dbu}]

# The height is set by two fold macros stacked, and the width follows from
# the utilization target. Each region is two facing pairs with a channel.
# Where the netlist is small, the macro regions and the least strips set the
# width instead, and the utilization comes out below the target.
set core_height   [expr {$core_rows * $row_height}]
set macro_grid    0.048
proc snap_up {value step} { return [expr {ceil($value / $step - 1e-9) * $step}] }
set region_width  [expr {2 * [snap_up [expr {2 * $fold_master_width + $channel_width + $macro_gap}] $macro_grid]}]
set least_width   [expr {2 * $region_width + [tcl::mathop::+ {*}[dict values $strip_minimum]]}]
set target_width  [expr {($cell_area + $macro_area) / $target_utilization / $core_height}]
set core_width    [expr {ceil(max($target_width, $least_width) / $site_width) * $site_width}]
set strips_width  [expr {$core_width - 2 * $region_width}]

proc snap {value step} { return [expr {round($value / $step) * $step}] }
proc strip {side} {
  global strips_width strip_shares strip_minimum least_width region_width
  set spare [expr {$strips_width - ($least_width - 2 * $region_width)}]
  return [expr {[dict get $strip_minimum $side] + $spare * [dict get $strip_shares $side]}]
}
set west_strip   [snap [strip west] $site_width]
set middle_strip [snap [strip middle] $site_width]
set east_strip   [expr {$strips_width - $west_strip - $middle_strip}]

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
utl::info FLW 110 [format "Cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um." \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]
utl::info FLW 111 [format "Strips: west %.2f, middle %.2f, east %.2f um; utilization %.1f %%." \
  $west_strip $middle_strip $east_strip \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# Pins sit on the macro's west edge, so the west column of a pair is
# mirrored (MY) and both face the channel between them. Macros stand on
# the 48 nm grid that puts their M4 pins on M4 tracks and their edges on
# M5 tracks; off it the router finds no access to the pins.
proc place_sram {inst x y orient} {
  global dbu macro_grid
  $inst setOrient $orient
  $inst setLocation [expr {round([snap_up $x $macro_grid] * $dbu)}] [expr {round([snap_up $y $macro_grid] * $dbu)}]
  $inst setPlacementStatus FIRM
}

# Macros that meet back to back or stack keep a small gap, as their corners
# and the pins at their ends break the router's spacing rules otherwise.
proc column_x {region_x column} {
  global fold_master_width channel_width macro_grid macro_gap
  set pair_width [snap_up [expr {2 * $fold_master_width + $channel_width + $macro_gap}] $macro_grid]
  set pair_x [expr {$region_x + ($column / 2) * $pair_width}]
  if {$column % 2 == 0} { return $pair_x }
  return [snap_up [expr {$pair_x + $fold_master_width + $channel_width}] $macro_grid]
}

proc column_orient {column} {
  return [expr {$column % 2 == 0 ? "MY" : "R0"}]
}

set fold_x   [snap_up [expr {$core_margin + $west_strip}] $macro_grid]
set cuckoo_x [snap_up [expr {$fold_x + $region_width + $middle_strip}] $macro_grid]
set south_y  [snap_up [expr {$core_margin + $south_margin_rows * $row_height}] $macro_grid]

# Fold: column = 2 * way + bank, source table north, group table south
foreach inst $fold_macros {
  if {![regexp $fold_role_pattern [string map {\\ {}} [$inst getName]] -> table way bank]} {
    utl::error FLW 102 "Fold macro [$inst getName] has no table, way and bank in its name."
  }
  set column [expr {2 * $way + $bank}]
  set y [expr {$table == $fold_north_table ? $south_y + $fold_master_height + $macro_gap : $south_y}]
  place_sram $inst [column_x $fold_x $column] $y [column_orient $column]
}

# Cuckoo: one column a way, bank 0 north
foreach inst $cuckoo_macros {
  if {![regexp $cuckoo_role_pattern [string map {\\ {}} [$inst getName]] -> way bank]} {
    utl::error FLW 103 "Cuckoo macro [$inst getName] has no way and bank in its name."
  }
  set y [expr {$south_y + (3 - $bank) * ($cuckoo_master_height + $macro_gap)}]
  place_sram $inst [column_x $cuckoo_x $way] $y [column_orient $way]
}

# Halos
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [concat $fold_macros $cuckoo_macros] {
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# -----------------------------------------------------------------------------
# Rows and taps
# -----------------------------------------------------------------------------

tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
add_missing_taps $tap_master 25

# Cuckoo pin channels hold the way compares at a reduced density, so R6
# keeps its wire short and room for the later parity logic.
foreach pair {0 1} {
  set x0 [expr {[column_x $cuckoo_x [expr {2 * $pair}]] + $fold_master_width}]
  set x1 [expr {$x0 + $channel_width}]
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x0 * $dbu)}] [expr {round($south_y * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round(($south_y + 4 * $cuckoo_master_height + 3 * $macro_gap) * $dbu)}]]
  $blockage setMaxDensity [expr {100 * $cuckoo_channel_density}]
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

set centre_x [expr {$die_width / 2}]
set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {$centre_x - 0.5}] [expr {$centre_x + 0.5}]] \
  -pin_names clk

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  }
  return $names
}

set fold_end   [expr {[column_x $fold_x 3] + $fold_master_width}]
set cuckoo_end [expr {[column_x $cuckoo_x 3] + $fold_master_width}]
set_io_pin_constraint -region left:* \
  -pin_names [port_names {key_*}]
set_io_pin_constraint -region right:* \
  -pin_names [port_names {res_*}]
set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$centre_x - 12}] [expr {$centre_x + 12}]] \
  -pin_names [port_names {rst_n scan_en}]
set_io_pin_constraint -region [format "top:%.2f-%.2f" $fold_x $fold_end] \
  -pin_names [port_names {wr_fold_*}]
set_io_pin_constraint -region [format "top:%.2f-%.2f" $cuckoo_x $cuckoo_end] \
  -pin_names [port_names {wr_cuckoo_*}]

# Scan pins at the middle of their chain's band, chain 0 north
set band_height [expr {$core_height / 8}]
for {set chain 0} {$chain < 8} {incr chain} {
  set y [expr {$core_margin + $core_height - ($chain + 0.5) * $band_height}]
  set region [format "%.3f-%.3f" [expr {$y - 0.5}] [expr {$y + 0.5}]]
  set_io_pin_constraint -region left:$region  -pin_names [list "scan_in\[$chain\]"]
  set_io_pin_constraint -region right:$region -pin_names [list "scan_out\[$chain\]"]
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# -----------------------------------------------------------------------------
# Grid, scan flops, routing layers
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] pdn.tcl]

swap_scan_flops scan_en $tie_low

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

save_stage 2_floorplan
report_design_area
