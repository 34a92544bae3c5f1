# -----------------------------------------------------------------------------
# picture.tcl
# Layout picture of a stage's DEF
# -----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef $::env(PICTURE_LEFS) {
  read_lef [expr {[file exists $lef] ? $lef : "$platform_dir/lef/$lef.lef"}]
}
read_def $::env(PICTURE_DEF)

# Cells and macros, no supply wires
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/*" visible true

# The whole die must be named, or the offscreen picture comes out empty.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
save_image -area $area -width 1600 $::env(PICTURE_PNG)
