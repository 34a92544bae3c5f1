# ----------------------------------------------------------------------------
# msl_lane.toml
# Sign-off configuration of the lane partition
# ----------------------------------------------------------------------------

include = ["signoff/msl_lane.limits.toml", "signoff/msl_lane.sources.toml"]
design  = "designs/msl_lane.json"

[files]
synth = "build/msl_lane/1_synth.v"
def   = "build/msl_lane/6_final.def"
gds   = "build/msl_lane/6_final.gds"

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

[[macro]]
name = "fakeram_256x64"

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
