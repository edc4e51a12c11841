include = "signoff/bvhb.limits.toml"
design = "design.json"

[files]
synth = "build/bvhb/synth/bvhb.v"
def = "build/bvhb/final/bvhb.def"
gds = "build/bvhb/final/bvhb.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/bvhb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bvhb_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
