kind = "block"
kit = "asap7"
cells = 64000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 4.0 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8928
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["gin_valid", "gin_data"]
modes = ["func"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = "gin_ready"
modes = ["func"]
output_ns = [0.0, 0.36]

[[timing.port]]
name = ["gout_valid", "gout_data"]
modes = ["func"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "gout_ready"
modes = ["func"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = ["mask_valid", "mask_data"]
modes = ["func"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = "mask_ready"
modes = ["func"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.10]
output_ns = [0.0, 0.10]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_survivors_per_cycle"
min = 0.8

# outline at the starting utilization: eight tiles at 70%, and the top's own
# scan-mapped cells with the 22 memories at 63% of the rest, 1.5:1
[[goal]]
figure = "die_area_um2"
max = 61600
