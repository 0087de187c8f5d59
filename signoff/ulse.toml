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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches join clk_cfg flops to clk_core flops in the scan chains, open while the launching clock is low"

[[allow]]
what = "constant_output"
names = ["cfg_bresp[0]", "cfg_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), whose low bit is zero"

[[allow]]
what = "unread_input"
names = ["cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_araddr[0]", "cfg_araddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is ignored"
