include = ["signoff/xfb_packer.limits.toml", "signoff/xfb_packer.ports.toml"]
design = "designs/xfb_packer.json"

[files]
synth = "build/xfb_packer/synth/synth.v"
def = "build/xfb_packer/pnr/final.def"
gds = "build/xfb_packer/pnr/final.gds"

# STRUCTURE

[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]", "axi_awid", "axi_awlen", "axi_awsize", "axi_awburst", "axi_awlock", "axi_awcache", "axi_awprot", "axi_awqos", "axi_wlast"]
reason = "every write is one aligned 64-byte INCR beat with ID 0 and fixed attributes, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["axi_bid"]
reason = "every write uses ID 0, so the response ID carries nothing"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement; functional mode holds scan_en at 0"

[[mode]]
name = "func"
sdc = ["constraints/xfb_packer.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xfb_packer.sdc"]


# The slices' SRAMs, which the top-level testbench needs around the packer
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# POWER
# The bench run that gives the activity; the idle comparison passes -D "workload=+test=idle +seed=2".
[vars]
workload = "+test=workload +seed=1"

[power]
workload = "$workload"
