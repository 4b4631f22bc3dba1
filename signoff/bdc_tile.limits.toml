kind = "block"
kit = "asap7"
cells = 76000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# outline at the starting utilization of 70% of the tile's scan-mapped cells
[[goal]]
figure = "die_area_um2"
max = 3600
