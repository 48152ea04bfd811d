include = "signoff/xfb_packer.limits.toml"
design = "designs/xfb_packer.json"

[files]
synth = "build/xfb_packer/synth/synth.v"
def = "build/xfb_packer/pnr/final.def"
gds = "build/xfb_packer/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xfb_packer.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xfb_packer.sdc"]

