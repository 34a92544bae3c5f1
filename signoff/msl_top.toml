# ----------------------------------------------------------------------------
# msl_top.toml
# Sign-off configuration of the top level
# ----------------------------------------------------------------------------

include = ["signoff/msl_top.limits.toml", "signoff/msl_top.sources.toml"]
design  = "design.json"

[files]
synth = "build/msl_top/1_synth.v"
def   = "build/msl_top/6_final.def"
gds   = "build/msl_top/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/msl_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/msl_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_2048x39"

# The lane's own SRAMs
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# The hardened lane, placed four times
[[macro]]
name = "msl_lane"
lef  = "build/msl_lane/views/msl_lane.lef"
gds  = "build/msl_lane/6_final.gds"
lib  = { SS = "build/msl_lane/views/msl_lane_SS.lib", TT = "build/msl_lane/views/msl_lane_TT.lib", FF = "build/msl_lane/views/msl_lane_FF.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "outside pins, each synchronized by two flops in its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_front.request", "u_reg_front.request_sequence"]
reason = "register port request level and sequence bit, reg_clk to clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_core.answer", "u_reg_core.answer_sequence", "u_reg_core.core_alive"]
reason = "register port answer level, sequence bit and core status, clk to reg_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_front.request_write", "u_reg_front.request_address", "u_reg_front.request_data"]
reason = "request fields held from launch to the next launch; the core loads them behind the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_core.answer_data"]
reason = "read data held while the answer is high; the front end loads it behind the synchronized answer"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The lanes' timing views carry no power, so each lane draws the power of its
# own whole run at the same workload (runs/r07, 260.4 mW), and the top's
# drop includes the four lanes' current.
[power]
macro_mw.msl_lane = 260.4

# The feed points in msl_top.sources.toml come from the top's floorplan.
[[rebuilt]]
committed = "signoff/msl_top.sources.toml"
built     = "build/msl_top/sources.toml"
