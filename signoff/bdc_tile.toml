include = "signoff/bdc_tile.limits.toml"
design = "designs/bdc_tile.json"

[files]
synth = "build/bdc_tile/synth.v"
def = "build/bdc_tile/final.def"
gds = "build/bdc_tile/final.gds"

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
