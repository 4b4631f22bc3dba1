include = "signoff/bdc_tile.limits.toml"
design = "designs/bdc_tile.json"

[files]
synth = "build/bdc_tile/synth.v"
def = "build/bdc_tile/eco/final.def"
gds = "build/bdc_tile/eco/final.gds"

# A threshold swap changes only a cell's master, within one footprint, so everything but
# the masters is held to the closed database, wires included.
[frozen]
start = "build/bdc_tile/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "logic", "clock_tree"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6"]

[[mode]]
name = "func"
sdc = ["constraints/bdc_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bdc_tile.shift.sdc"]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement"

# cells keep their places and wires, and leakage falls to under half of the closed tile's 29.0 uW
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

[[goal]]
figure = "leakage_power_mw"
max = 0.0145
