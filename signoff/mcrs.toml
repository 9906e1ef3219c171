include = "signoff/mcrs.limits.toml"
design = "design.json"

[files]
synth = "build/synth/mcrs.v"
def = "build/layout/6_final.def"
gds = "build/layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mcrs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcrs_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; functional mode holds scan_en low"

[power]
workload = "test=workload"
