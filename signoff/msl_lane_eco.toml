# ----------------------------------------------------------------------------
# msl_lane_eco.toml
# Sign-off configuration of the lane parity ECO
# ----------------------------------------------------------------------------

include = ["signoff/msl_lane.limits.toml", "signoff/msl_lane.sources.toml"]
design  = "build/eco/msl_lane.json"
name    = "msl_lane_eco"

[files]
synth = "build/eco/msl_lane/1_synth.v"
def   = "build/eco/msl_lane/6_final.def"
gds   = "build/eco/msl_lane/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

# The ECO adds the parity cones and five flops, removes the gates of the old
# R7 select that nothing reads any more. Start cells stay where they are. The removed gates are those that the ECO script lists
# in build/eco/msl_lane/reports/6_final_eco.rpt.
[frozen]
start  = "build/eco/msl_lane/frozen.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_cuckoo.*parity_error*",
  "_41962_",
  "_29883_",
  "_29913_",
  "_29916_",
  "_29919_",
  "_29922_",
  "_29925_",
  "_29928_",
  "_29886_",
  "_29889_",
  "_29892_",
  "_29895_",
  "_29898_",
  "_29901_",
  "_29904_",
  "_29907_",
  "_29910_",
  "_41961_",
  "_29882_",
  "_29912_",
  "_29915_",
  "_29918_",
  "_29921_",
  "_29924_",
  "_29927_",
  "_29885_",
  "_29888_",
  "_29891_",
  "_29894_",
  "_29897_",
  "_29900_",
  "_29903_",
  "_29906_",
  "_29909_",
  "_29876_",
  "_29877_",
  "_29881_",
  "rebuffer5856",
  "_29911_",
  "_29914_",
  "rebuffer2275",
  "_29917_",
  "rebuffer5858",
  "_29920_",
  "rebuffer4837",
  "_29923_",
  "rebuffer5860",
  "_29926_",
  "rebuffer5844",
  "_29884_",
  "rebuffer5846",
  "_29887_",
  "_29890_",
  "_29893_",
  "_29896_",
  "rebuffer5848",
  "_29899_",
  "rebuffer5850",
  "_29902_",
  "rebuffer5852",
  "_29905_",
  "rebuffer5854",
  "_29908_",
  "_27142_",
  "_29875_",
  "_29878_",
  "_29879_",
  "_29880_",
  "rebuffer5855",
  "rebuffer2274",
  "rebuffer5857",
  "rebuffer4836",
  "rebuffer5859",
  "rebuffer5843",
  "rebuffer5845",
  "rebuffer2270",
  "rebuffer5847",
  "rebuffer5849",
  "rebuffer5851",
  "rebuffer5853",
  "remap6306",
  "rebuffer2271",
  "rebuffer2253",
  "remap6305"
]
reason = "the parity flops are new sinks on existing clock leaves; the removed gates fed only the replaced R7 select"

[[goal]]
figure = "cells_moved"
max    = 0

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
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The feed points in msl_lane.sources.toml come from the floorplans of both levels.
[[rebuilt]]
committed = "signoff/msl_lane.sources.toml"
built     = "build/msl_lane/sources.toml"
