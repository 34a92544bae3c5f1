# -----------------------------------------------------------------------------
# floorplan.tcl
# Top outline, lane stack, band macros, pins, taps, grid, scan
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
open_stage $netlist
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { return [expr {double($value) / $::dbu}] }
proc snap {value step} { return [expr {round($value / $step) * $step}] }
proc snap_up {value step} { return [expr {ceil($value / $step - 1e-9) * $step}] }

# -----------------------------------------------------------------------------
# Outline from the lane stack and the band
# -----------------------------------------------------------------------------

set lanes   {}
set shadows {}
set counts  {}
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  switch [$master getName] \
    $lane_master   { lappend lanes $inst } \
    $shadow_master { lappend shadows $inst } \
    $count_master  { lappend counts $inst }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $lanes] != 4 || [llength $shadows] != 8 || [llength $counts] != 1} {
  utl::error FLW 200 "Expected 4 lanes, 8 shadows and 1 count macro, found [llength $lanes], [llength $shadows] and [llength $counts]."
}

set site NULL
foreach library [[ord::get_db] getLibs] {
  if {$site == "NULL"} { set site [$library findSite $site_name] }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set lane_width  [um [[[lindex $lanes 0] getMaster] getWidth]]
set lane_height [um [[[lindex $lanes 0] getMaster] getHeight]]

# Lanes sit on a grid that puts their M3 to M7 tracks on the top's own, so
# that wires and straps meet the lanes' pins on track.
set track_x 0.576
set track_y 0.192
set lane_x     [snap_up [expr {$core_margin + $edge_strip}] $track_x]
set lane_pitch [expr {floor(($lane_height + $lane_channel) / $track_y) * $track_y}]
set lane3_y    [snap_up [expr {$core_margin + $lane_halo}] $track_y]
set band_y     [expr {$lane3_y + 3 * $lane_pitch + $lane_height + $lane_channel}]

set core_width  [snap_up [expr {$lane_x - $core_margin + $lane_width + $edge_strip}] $site_width]
set core_height [snap_up [expr {$band_y + $band_height - $core_margin}] $row_height]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
set core_area   [expr {$core_width * $core_height}]
utl::info FLW 210 [format "Lane %.2f x %.2f um, channels %.2f um, die %.2f x %.2f um, utilization %.1f %%." \
  $lane_width $lane_height [expr {$lane_pitch - $lane_height}] $die_width $die_height \
  [expr {100 * ($cell_area + $macro_area) / $core_area}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# -----------------------------------------------------------------------------
# Lanes, north to south
# -----------------------------------------------------------------------------

proc place_fixed {inst x y orient} {
  global dbu
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

set lane_y {}
foreach name $lane_names {
  set index [string index $name end]
  set inst [$block findInst $name]
  set y [expr {$lane3_y + (3 - $index) * $lane_pitch}]
  place_fixed $inst $lane_x $y R0
  dict set lane_y $index $y
}

# -----------------------------------------------------------------------------
# Band: two facing pairs of shadow stacks, engine between, counts east
# -----------------------------------------------------------------------------

set shadow_width  [um [[[lindex $shadows 0] getMaster] getWidth]]
set shadow_height [um [[[lindex $shadows 0] getMaster] getHeight]]
set count_width   [um [[[lindex $counts 0] getMaster] getWidth]]
set count_height  [um [[[lindex $counts 0] getMaster] getHeight]]

set pair_width [expr {2 * $shadow_width + $channel_width}]
set band_left  [expr {$core_margin + $edge_strip}]
set band_right [expr {$core_margin + $core_width - $edge_strip}]
set spare      [expr {$band_right - $band_left - 2 * $pair_width - $count_width}]
set engine_gap [snap [expr {$spare * $engine_share}] $track_x]
set stack_y    [snap [expr {$band_y + ($band_height - 2 * $shadow_height - $macro_gap) / 2}] $track_y]

proc shadow_column_x {column} {
  global band_left pair_width engine_gap shadow_width channel_width
  set pair [expr {$column / 2}]
  set x [snap [expr {$band_left + $pair * ($pair_width + $engine_gap)}] $::track_x]
  return [expr {$column % 2 ? [snap_up [expr {$x + $shadow_width + $channel_width}] $::track_x] : $x}]
}

# Pins are on the macro's west edge: MY then R0 faces a pair on its channel.
foreach inst $shadows {
  if {![regexp $shadow_role_pattern [string map {\\ {}} [$inst getName]] -> table way]} {
    utl::error FLW 201 "Shadow [$inst getName] has no table and way in its name."
  }
  set column [expr {[dict get $shadow_columns $table] + ($table == "cuckoo" ? $way / 2 : 0)}]
  set north  [expr {$way % 2 == 0}]
  set y [expr {$north ? [snap_up [expr {$stack_y + $shadow_height + $macro_gap}] $track_y] : $stack_y}]
  place_fixed $inst [shadow_column_x $column] $y [expr {$column % 2 ? "R0" : "MY"}]
}

set count_x [snap [expr {$band_right - $count_width}] $track_x]
set count_y [snap [expr {$band_y + ($band_height - $count_height) / 2}] $track_y]
place_fixed [lindex $counts 0] $count_x $count_y R0

# Halos
foreach inst [concat $shadows $counts] {
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
}
foreach inst $lanes {
  set halo [expr {round($lane_halo * $dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# -----------------------------------------------------------------------------
# Rows and taps
# -----------------------------------------------------------------------------

tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
add_missing_taps $tap_master 25

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] { lappend names [get_full_name $port] }
  }
  return $names
}

proc span {low high} { return [format "%.3f-%.3f" $low $high] }

# Keys and results face their lane, with the lane's own scan chains
foreach index {0 1 2 3} {
  set y [dict get $lane_y $index]
  set range [span [expr {$y + 2}] [expr {$y + $lane_height - 2}]]
  set chains {}
  for {set chain [expr {8 * $index}]} {$chain < 8 * $index + 8} {incr chain} { lappend chains $chain }
  set_io_pin_constraint -region left:$range \
    -pin_names [concat [port_names "key${index}_*"] [lmap chain $chains {string cat "scan_in\[" $chain "\]"}]]
  set_io_pin_constraint -region right:$range \
    -pin_names [concat [port_names "res${index}_*"] [lmap chain $chains {string cat "scan_out\[" $chain "\]"}]]
}

# Clock, reset, slot marker and scan enable at the middle of the stack
set middle [expr {[dict get $lane_y 1] - ($lane_pitch - $lane_height) / 2}]
set_io_pin_constraint -region left:[span [expr {$middle - 5}] [expr {$middle + 5}]] \
  -pin_names {clk rst_n key_slot scan_en}

# The band's own chains and the register port
set band_range [span [expr {$band_y + 2}] [expr {$band_y + $band_height - 2}]]
set band_chains {32 33 34 35 36 37 38 39}
set_io_pin_constraint -region left:$band_range  -pin_names [lmap chain $band_chains {string cat "scan_in\[" $chain "\]"}]
set_io_pin_constraint -region right:$band_range -pin_names [lmap chain $band_chains {string cat "scan_out\[" $chain "\]"}]
set engine_left  [expr {[shadow_column_x 1] + $shadow_width}]
set engine_right [shadow_column_x 2]
set_io_pin_constraint -region top:[span $engine_left $engine_right] -pin_names [port_names {reg_*}]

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
