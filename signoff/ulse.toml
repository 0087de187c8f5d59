include = "signoff/ulse.limits.toml"
design = "design.json"
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/ulse/synth.v"
def = "build/ulse/final.def"
gds = "build/ulse/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ulse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ulse_shift.sdc"]

# own models: the kit's fakeram model ORs writes, and its fakeregfile model has other pins
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"
