include = "signoff/stencil_array.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/stencil_array/1_synth.v"
def = "build/stencil_array/6_final.def"
gds = "build/stencil_array/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/stencil_array.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stencil_array.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"
