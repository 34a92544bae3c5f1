# -----------------------------------------------------------------------------
# clock.tcl
# Top clock trees and timing repair at both corners
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
open_stage $build_dir/3_place.odb {SS FF}
set block [ord::get_db_block]

# SRAM clock pins off the tree
set sram_clocks [detach_sram_clocks [list $shadow_master $count_master]]

# Trees of clk and reg_clk. The lanes' clock pins are sinks whose insertion
# delay comes from their timing model, so the top's registers are balanced
# against the lanes' own registers.
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers -max_skew 30

# SRAM clock pins onto the register tree
attach_sram_clocks $sram_clocks BUFx12f_ASAP7_75t_L 1
detailed_placement

# Constraints again, now with the tree's latency
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Lane clock pins delayed to the top's mean arrival
# -----------------------------------------------------------------------------

# The tree balances the top's registers against the lanes' longest insertion
# delay, so a lane's registers are clocked about 40 ps before the top's mean
# arrival, the reference of every port budget. Lane results then need hold
# buffers after the pins and the write bus misses setup at lane 3. Each lane
# pin gets delay buffers until the middle of the lane's own insertion delay
# meets the top's mean arrival at SS.
proc lane_insertion_middle {lib} {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  foreach type {min max} {
    set pattern "timing_type : ${type}_clock_tree_path;"
    append pattern {\s*cell_rise\(\S+\) \{\s*values\("([0-9.]+)}
    if {![regexp $pattern $text -> value($type)]} {
      utl::error FLW 310 "No $type clock tree path in $lib."
    }
  }
  return [expr {($value(min) + $value(max)) / 2}]
}

proc delay_lane_clocks {lanes lib buffer_name} {
  set block  [ord::get_db_block]
  set target [expr {[mean_clock_arrival clk SS] - [lane_insertion_middle $lib]}]
  set dbu    [$block getDbUnitsPerMicron]
  set added 0
  foreach name $lanes {
    set pin [[$block findInst $name] findITerm clk]
    lassign [$pin getAvgXY] found x y
    set step 0
    while {$step < 8} {
      set arrival [clock_arrival $name/clk]
      set buffer_delay [expr {$step == 0 ? 20.0 : $arrival - $last}]
      if {$target - $arrival < $buffer_delay / 2} { break }
      set last $arrival
      set buffer [insert_buffer -buffer_cell $buffer_name -load_pins [get_pins $name/clk] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 3.0 + 1.5 * $step}]] \
        -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay]
      estimate_parasitics -placement
      incr step
      incr added
    }
    utl::info FLW 311 [format "%s clock pin at %.1f ps after %d delay buffers, aim %.1f ps." \
      $name [clock_arrival $name/clk] $step $target]
  }
  return $added
}

delay_lane_clocks $lane_names [lindex $block_views 1] BUFx4f_ASAP7_75t_L
detailed_placement
estimate_parasitics -placement

# Timing repair, setup at SS, hold at FF
repair_timing -setup
repair_timing -hold -hold_margin 20
repair_design
detailed_placement
check_placement -verbose

# Results
save_stage 4_cts
estimate_parasitics -placement
report_clock_skew
report_stage_timing 4_cts
report_design_area
