include = "signoff/nectarine_cwb.limits.toml"
design = "design.json"

[files]
synth = "build/synth/nectarine_cwb.v"
def = "build/flow/results/asap7/nectarine_cwb/base/6_final.def"
gds = "build/flow/results/asap7/nectarine_cwb/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the eight chains stitched during layout"
