include = "signoff/xfb_slice.limits.toml"
design = "designs/xfb_slice.json"

[files]
synth = "build/xfb_slice/synth/synth.v"
def = "build/xfb_slice/pnr/final.def"
gds = "build/xfb_slice/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xfb_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xfb_slice.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]
