# ----------------------------------------------------------------------------
# msl_lane_eco.toml
# Sign-off configuration of the lane parity ECO
# ----------------------------------------------------------------------------

include = ["signoff/msl_lane.limits.toml", "signoff/msl_lane.sources.toml", "signoff/msl_lane_eco.frozen.toml"]
design  = "build/eco/msl_lane.json"
name    = "msl_lane_eco"

[files]
synth = "build/eco/msl_lane/1_synth.v"
def   = "build/eco/msl_lane/6_final.def"
gds   = "build/eco/msl_lane/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

# The ECO script lists the registers that it hung on the clock tree and the
# start cells that it removed in msl_lane_eco.frozen.toml. Every other start
# cell stays where it is, on the same clock.
[frozen]
start  = "build/eco/msl_lane/frozen.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the parity registers are new sinks on existing clock leaves, and the removed cells fed only the changed registers' old inputs"

[[rebuilt]]
committed = "signoff/msl_lane_eco.frozen.toml"
built     = "build/eco/msl_lane/frozen.toml"

[[goal]]
figure = "cells_moved"
max    = 0

# Start cells change only their threshold, on port paths that the ECO left
# within 3 ps of their budget.
[[goal]]
figure = "cells_resized"
max    = 80

[[goal]]
figure = "cells_added"
max    = 1300

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/msl_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/msl_lane.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

# The bench plants read faults through this model of the cuckoo macro.
[[macro]]
name  = "fakeram_256x64"
model = ["build/eco/tb/fakeram_256x64_fault.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The lane's own budgets hold in all four placements and leave the top 70 ps
# for its port buffers on keys and results.

[[timing.port]]
name      = "key_slot"
modes     = ["func"]
input_ns  = [0.0, 0.450]

[[timing.port]]
name      = "wr_*"
modes     = ["func"]
input_ns  = [0.0, 0.450]

[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [0.0, 0.450]

[[timing.port]]
name      = "key_*"
modes     = ["func"]
input_ns  = [0.0, 0.320]

[[timing.port]]
name      = "res_*"
modes     = ["func"]
output_ns = [0.0, 0.370]

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.320]
output_ns = [0.0, 0.370]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The feed points in msl_lane.sources.toml come from the floorplans of both levels.
[[rebuilt]]
committed = "signoff/msl_lane.sources.toml"
built     = "build/msl_lane/sources.toml"
