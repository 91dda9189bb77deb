include = "signoff/pfe.limits.toml"
design = "design.json"

[files]
synth = "build/pfe/1_synth.v"
def = "build/pfe/6_final.def"
gds = "build/pfe/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pfe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfe_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"
