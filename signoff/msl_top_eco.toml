# ----------------------------------------------------------------------------
# msl_top_eco.toml
# Sign-off configuration of the top on the parity ECO lane
# ----------------------------------------------------------------------------

include = ["signoff/msl_top.limits.toml", "signoff/msl_top.sources.toml"]
design  = "build/eco/msl_top.json"
name    = "msl_top_eco"

# Folder of the frozen top that the ECO started from
[vars]
top = "build/msl_top"

# The top's netlist is the frozen one, so its synthesis is too.
[files]
synth = "$top/1_synth.v"
def   = "build/eco/msl_top/6_final.def"
gds   = "build/eco/msl_top/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

# Only buffers at lane pins that the new lane views fail may be added, and
# every start cell keeps its master and clock. The start is the frozen top's
# netlist, because a top that needs no repair has the frozen layout itself,
# which the command does not compare with itself. The ECO script fails if a
# start cell moved.
[frozen]
start = "$top/6_final.v"
keep  = ["ports", "logic", "clock_tree"]

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_added"
max    = 200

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

# The lane's own SRAMs; the bench plants read faults through this model of
# the cuckoo macro.
[[macro]]
name = "fakeram_256x128"

[[macro]]
name  = "fakeram_256x64"
model = ["build/eco/tb/fakeram_256x64_fault.sv"]

# The ECO lane, placed four times, with the abstract of the frozen one
[[macro]]
name   = "msl_lane"
lef    = "build/eco/msl_lane/views/msl_lane.lef"
gds    = "build/eco/msl_lane/6_final.gds"
lib    = { SS = "build/eco/msl_lane/views/msl_lane_SS.lib", TT = "build/eco/msl_lane/views/msl_lane_TT.lib", FF = "build/eco/msl_lane/views/msl_lane_FF.lib" }
report = "build/signoff/msl_lane_eco/report.json"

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

# Each lane draws the power of the ECO lane's own whole run, which the
# command takes from that run's report.

# The feed points in msl_top.sources.toml come from the top's floorplan.
[[rebuilt]]
committed = "signoff/msl_top.sources.toml"
built     = "$top/sources.toml"
