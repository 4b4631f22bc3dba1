include = ["signoff/bdc_top.limits.toml", "signoff/bdc_top.power.toml"]
design = "design.json"
patience = 3

# the tile's ECO sign-off run, which the check of levels reads
[vars]
tile_report = "build/signoff/bdc_tile_eco/report.json"

[files]
synth = "build/bdc_top/synth.v"
def = "build/bdc_top/eco/final.def"
gds = "build/bdc_top/eco/final.gds"

# A threshold swap changes only a cell's master, within one footprint, so everything but
# the masters is held to the closed database, wires and power grid included.
[frozen]
start = "build/bdc_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "logic", "clock_tree"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

[[mode]]
name = "func"
sdc = ["constraints/bdc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bdc_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "bdc_tile"
lef = "build/bdc_tile/eco/views/bdc_tile.lef"
gds = "build/bdc_tile/eco/final.gds"
lib = { slow = "build/bdc_tile/eco/views/bdc_tile_ss.lib", typical = "build/bdc_tile/eco/views/bdc_tile_tt.lib", fast = "build/bdc_tile/eco/views/bdc_tile_ff.lib" }
report = "$tile_report"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement"

# Cells keep their places and wires. The closed top's 2.898 mW of leakage holds 2.836 mW in
# its memories, so the bound asks the top's own cells for under half of their 62.7 uW.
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
max = 2.867
