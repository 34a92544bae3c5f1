# -----------------------------------------------------------------------------
# clock.tcl
# Lane clock tree and timing repair at both corners
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
open_stage $build_dir/3_place.odb {SS FF}
set block [ord::get_db_block]

# SRAM clock pins off the tree
set sram_clocks [detach_sram_clocks [list $fold_master $cuckoo_master]]

# Tree
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers -max_skew 30

# Clock gates whose registers come out late are fed from higher up the
# tree. SRAM clock pins then go onto the register tree at their aims.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
advance_clock_gates clk BUFx12f_ASAP7_75t_L
attach_sram_clocks_at $sram_clocks BUFx12f_ASAP7_75t_L $sram_clock_offsets 4 0.1 "" BUFx12f_ASAP7_75t_L
detailed_placement

# Constraints again, now with the tree's latency
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Timing repair, setup at SS with R6's reserve, hold at FF
hold_stage_reserves
repair_timing -setup
repair_timing -hold -hold_margin 10
repair_design_all -slew_margin 20
detailed_placement
check_placement -verbose

# Results
save_stage 4_cts
release_stage_reserves
estimate_parasitics -placement
report_clock_skew
report_stage_timing 4_cts
report_design_area
