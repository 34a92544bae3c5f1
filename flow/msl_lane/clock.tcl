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
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} { continue }
  set net [[$inst findITerm CLK] getNet]
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      dict set leaves [[$driver getInst] getName] [$driver getInst]
    }
  }
}
set sram_clock_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set count 0
dict for {name net} $sram_clocks {
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  dict for {leaf buffer} $leaves {
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best == "" || $distance < $nearest} { set best $buffer; set nearest $distance }
  }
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
repair_timing -hold -hold_margin 10
repair_design
detailed_placement
check_placement -verbose

# Results
save_stage 4_cts
estimate_parasitics -placement
report_clock_skew
report_stage_timing 4_cts
report_design_area
