include = "signoff/xfb_top.limits.toml"
design = "designs/xfb_top.json"

[files]
synth = "build/xfb_top/synth/synth.v"
def = "build/xfb_top/pnr/final.def"
gds = "build/xfb_top/pnr/final.gds"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement; functional mode holds scan_en at 0"

[[mode]]
name = "func"
sdc = ["constraints/xfb_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xfb_top.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# HARDENED PARTITIONS

[[macro]]
name = "xfb_slice"
lef = "build/xfb_slice/pnr/xfb_slice.lef"

[[macro]]
name = "xfb_packer"
lef = "build/xfb_packer/pnr/xfb_packer.lef"
