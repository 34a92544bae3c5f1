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
# put five hold buffers on each address path.
attach_sram_clocks_at $sram_clocks BUFx12f_ASAP7_75t_L $sram_clock_offsets 4 1.0 BUFx4f_ASAP7_75t_L
detailed_placement
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Lane clock trunks
# -----------------------------------------------------------------------------

# Each lane pin gets a trunk of its own from the port and delay buffers, so
# that the lane's registers meet the top's mean arrival. The top's tree is
# delayed at its root where the farthest lane cannot be that early.
set lane_insertion [lane_insertion $lane_views SS]
set lane_trunk_buffers {}
build_lane_trunks $lane_clocks BUFx16f_ASAP7_75t_L 120.0
delay_top_tree clk $lane_names $lane_insertion BUFx12f_ASAP7_75t_L
delay_lane_clocks $lane_names $lane_insertion clk BUFx4f_ASAP7_75t_L

# The trunks stay as built, since the lane aims rest on their delay.
set_dont_touch [get_cells $lane_trunk_buffers]
detailed_placement
estimate_parasitics -placement

# Timing repair, setup at SS, hold at FF
repair_timing -setup
repair_timing -hold -hold_margin 8
repair_design
detailed_placement
check_placement -verbose

# Results
save_stage 4_cts
estimate_parasitics -placement
report_clock_skew
report_stage_timing 4_cts
report_design_area
