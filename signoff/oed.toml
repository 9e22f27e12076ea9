include = "signoff/oed.limits.toml"
design = "design.json"

[files]
synth = "build/oed/synth/oed.v"
def = "build/oed/final/oed.def"
gds = "build/oed/final/oed.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the project's plain models: replace on write, read data only after a read
[[macro]]
name = "fakeram7_256x256"
model = ["rtl/mem/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/mem/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/mem/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/mem/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
