# -----------------------------------------------------------------------------
# clock.tcl
# Top clock trees and timing repair at both corners
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
open_stage $build_dir/3_place.odb {SS FF}
set block [ord::get_db_block]

# SRAM and lane clock pins off the tree
set sram_clocks [detach_sram_clocks [list $shadow_master $count_master]]
set lane_clocks [detach_sram_clocks [list $lane_master]]

# Trees of clk and reg_clk over the top's own registers. The lanes are left
# out: balanced against the lanes' insertion delay, the tree took 24 levels
# and about 880 ps, with its hold cost, although the farthest lane pin is
# only some 540 um from the clock port.
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers -max_skew 30

# Constraints again, now with the tree's latency
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock gates whose registers come out late are fed from higher up the
# tree, then the SRAM clock pins go onto the register tree.
advance_clock_gates clk BUFx12f_ASAP7_75t_L
# The cuckoo shadows and the counts are clocked a little late, since their
# read paths had 190 to 260 ps to spare and their address and enable paths
# missed. More does not pay: at +100 ps the 50 ps hold of the macro inputs
# put five hold buffers on each address path. A pin buffer beside each
# clock pin keeps the macro's load off the wire from its tap.
attach_sram_clocks_at $sram_clocks BUFx12f_ASAP7_75t_L $sram_clock_offsets 4 1.0 BUFx4f_ASAP7_75t_L \
  BUFx12f_ASAP7_75t_L
detailed_placement
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Lane clock trunks
# -----------------------------------------------------------------------------

# Each lane pin gets a matched trunk of its own from the port and delay
# buffers, so that the lane's registers meet the top's mean arrival. The
# top's tree is delayed at its root where the farthest lane cannot be that
# early.
# Matched trunks. Each lane pin is fed from the clock port by a trunk of its
# own, up the west strip and along the channel north of the lane, with a
# buffer every step. The farthest lane's trunk is mostly wire, while a near
# lane made up its delay with delay buffers, and cells slow down more than
# wires from FF to SS: aligned at SS, the nearest lane's pin came 18 ps
# before the farthest one's at FF, and its result ports needed that much
# more hold padding. A shorter trunk therefore first zigzags along the
# channel east of its pin, its buffers placed at alternate ends so that
# each hop is a wire of the channel's length, until it is as long as the
# farthest lane's trunk; all four lanes then see about the same wire and
# the same buffers at every corner.
proc build_matched_lane_trunks {detached buffer_name step east_limit} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set ends {}
  set longest 0.0
  dict for {name port} $detached {
    set bterm [$block findBTerm $port]
    set pin   [[$block findInst $name] findITerm clk]
    lassign [$pin getAvgXY] found px py
    set box [$bterm getBBox]
    set px [expr {double($px) / $dbu}]
    set py [expr {double($py) / $dbu + 4.0}]
    set rx [expr {double([$box xMax]) / $dbu + 8.0}]
    set ry [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    dict set ends $name [list $px $py $rx $ry]
    set longest [expr {max($longest, abs($px - $rx) + abs($py - $ry))}]
  }
  dict for {name port} $detached {
    lassign [dict get $ends $name] px py rx ry
    set natural [expr {abs($px - $rx) + abs($py - $ry)}]
    set extra [expr {$longest - $natural}]
    # Zigzag hops east of the pin, then the natural path from the pin
    set locations {}
    set hops 0
    if {$extra > $step / 2} {
      set reach [expr {min($step, $east_limit - $px)}]
      set hops [expr {int(ceil($extra / $reach))}]
      set hop [expr {$extra / $hops}]
      for {set i 1} {$i <= $hops} {incr i} {
        lappend locations [list [expr {$i % 2 ? $px + $hop : $px}] [expr {$py + 1.5 * ($i % 2)}]]
      }
    }
    set start [expr {$hops % 2 ? $hop : 0.0}]
    set along [expr {abs($px - $rx)}]
    for {set distance [expr {$hops > 0 ? $step - $start : 3.0}]} {$distance < $natural - $step / 2} {set distance [expr {$distance + $step}]} {
      if {$distance <= $along} {
        lappend locations [list [expr {$px - $distance}] $py]
      } else {
        set rise [expr {$distance - $along}]
        lappend locations [list $rx [expr {$py > $ry ? $py - $rise : $py + $rise}]]
      }
    }
    set pin [[$block findInst $name] findITerm clk]
    $pin connect [[$block findBTerm $port] getNet]
    set loads [list $pin]
    foreach location $locations {
      set load_names [lmap iterm $loads {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
      insert_buffer -buffer_cell $buffer_name -load_pins [get_pins $load_names] -location $location \
        -buffer_name ${name}_clock_trunk -net_name ${name}_clock_trunk
      set buffer [pin_driver [lindex $loads 0]]
      lappend ::lane_trunk_buffers [$buffer getName]
      set loads [list [$buffer findITerm A]]
    }
    utl::info FLW 320 [format "%s trunk of %.0f um, %.0f um of it in %d hops east of the pin, with %d buffers." \
      $name [expr {$natural + ($hops > 0 ? $extra : 0.0)}] [expr {$hops > 0 ? $extra : 0.0}] $hops [llength $locations]]
  }

  # One buffer at the port drives the trunks, so that the port's own net
  # stays short and the top's tree keeps its latency.
  set port_net [[$block findBTerm [lindex [dict values $detached] 0]] getNet]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[string match *_clock_trunk* [[$iterm getInst] getName]]} {
      lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  set box [[$block findBTerm [lindex [dict values $detached] 0]] getBBox]
  insert_buffer -buffer_cell $buffer_name -load_pins [get_pins $loads] \
    -location [list [expr {double([$box xMax]) / $dbu + 4.0}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]] \
    -buffer_name lane_clock_trunk_root -net_name lane_clock_trunk_root
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[string match lane_clock_trunk_root* [$inst getName]]} { lappend ::lane_trunk_buffers [$inst getName] }
  }
  estimate_parasitics -placement
}

set lane_insertion [lane_insertion $lane_views SS]
set lane_trunk_buffers {}
set lane_east [expr {[[$block getCoreArea] xMax] / double([$block getDbUnitsPerMicron]) - $edge_strip - 4.0}]
build_matched_lane_trunks $lane_clocks BUFx16f_ASAP7_75t_L 120.0 $lane_east
delay_top_tree clk $lane_names $lane_insertion BUFx12f_ASAP7_75t_L
delay_lane_clocks $lane_names $lane_insertion clk BUFx4f_ASAP7_75t_L

# The trunks stay as built, since the lane aims rest on their delay.
set_dont_touch [get_cells $lane_trunk_buffers]
detailed_placement
estimate_parasitics -placement

# Timing repair, setup at SS, hold at FF
hold_scan_output_reserve
repair_timing -setup
repair_timing -hold -hold_margin 8
release_scan_output_reserve
repair_design
detailed_placement
check_placement -verbose

# Results
save_stage 4_cts
estimate_parasitics -placement
report_clock_skew
report_stage_timing 4_cts
report_design_area
