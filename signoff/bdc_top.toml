include = ["signoff/bdc_top.limits.toml", "signoff/bdc_top.power.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/bdc_top/synth.v"
def = "build/bdc_top/final.def"
gds = "build/bdc_top/final.gds"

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
lef = "build/bdc_tile/views/bdc_tile.lef"
gds = "build/bdc_tile/final.gds"
lib = { slow = "build/bdc_tile/views/bdc_tile_ss.lib", typical = "build/bdc_tile/views/bdc_tile_tt.lib", fast = "build/bdc_tile/views/bdc_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement"
