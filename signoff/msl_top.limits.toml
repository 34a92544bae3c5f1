# --------------------------------------------------------------
# msl_top.limits.toml
# Top level limits from the specification
# --------------------------------------------------------------
kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 2.2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 14.0
macro_mw.fakeram7_2048x39 = 6.0

[timing]
max_delay_ns = 0.678

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.678
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = "key*"
modes = ["func"]
input_ns = [0.0, 0.250]

[[timing.port]]
name = "res*"
modes = ["func"]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_lookups_per_kcycle"
min = 3875

[[goal]]
figure = "bench_latency_cycles"
max = 9
