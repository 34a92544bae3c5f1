# --------------------------------------------------------------
# msl_lane.limits.toml
# Lane partition limits from the specification
# --------------------------------------------------------------
kind = "block"
kit = "asap7"
cells = 124000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 8.0
macro_mw.fakeram_256x64 = 5.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.678
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[goal]]
figure = "macro_area_um2"
min = 22400
