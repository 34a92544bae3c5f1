# -----------------------------------------------------------------------------
# clock.tcl
# Lane clock tree and timing repair at both corners
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
open_stage $build_dir/3_place.odb {SS FF}
set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder would put the macros on a tree of their own, clocked well
# before the registers; they are hung on the register tree instead.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [list $fold_master $cuckoo_master]} {
    set pin [$inst findITerm clk]
    dict set sram_clocks [$inst getName] [[$pin getNet] getName]
    $pin disconnect
  }
}

# Tree
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers -max_skew 30

# SRAM clock pins onto the register tree: each macro gets a buffer of its
# own beside its clock pin, fed from the input of the nearest leaf buffer
# that is not behind a clock gate, so that it arrives with the registers.
# A leaf counts only if buffers alone lead from it up to the clock port,
# since a macro clock is never gated.
proc ungated {buffer} {
  set inst $buffer
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]] > 0} { return 1 }
    set inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set inst [$iterm getInst] }
    }
    if {$inst == "" || ![string match BUF* [[$inst getMaster] getName]]} { return 0 }
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} { continue }
  set net [[$inst findITerm CLK] getNet]
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set buffer [$driver getInst]
      if {![dict exists $leaves [$buffer getName]] && [ungated $buffer]} {
        dict set leaves [$buffer getName] $buffer
      }
    }
  }
}
if {[dict size $leaves] == 0} {
  utl::error FLW 300 "No leaf of the register tree is free of clock gates."
}
set sram_clock_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
# Each macro buffer goes on the nearest tree net that carries the fewest of
# them, so that no buffer above the leaves takes several macros' wire.
set count 0
set used {}
dict for {name net} $sram_clocks {
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  dict for {leaf buffer} $leaves {
    set feed [[[$buffer findITerm A] getNet] getName]
    set load [expr {[dict exists $used $feed] ? [dict get $used $feed] : 0}]
    lassign [$buffer getLocation] bx by
    set cost [list $load [expr {abs($bx - $x) + abs($by - $y)}]]
    if {$best == "" || [lindex $cost 0] < [lindex $lowest 0] ||
        ([lindex $cost 0] == [lindex $lowest 0] && [lindex $cost 1] < [lindex $lowest 1])} {
      set best $buffer
      set lowest $cost
    }
  }
  dict incr used [[[$best findITerm A] getNet] getName]
  set buffer [odb::dbInst_create $block $sram_clock_master "sram_clock_buffer_$count"]
  set output [odb::dbNet_create $block "sram_clock_$count"]
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $output
  $pin connect $output
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  incr count
}
detailed_placement

# Constraints again, now with the tree's latency
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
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
