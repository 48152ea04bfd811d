include = "signoff/xfb_packer.limits.toml"
design = "designs/xfb_packer.json"

[files]
synth = "build/xfb_packer/synth/synth.v"
def = "build/xfb_packer/pnr/final.def"
gds = "build/xfb_packer/pnr/final.gds"

# PORT BUDGETS, FUNCTIONAL MODE
# Derived from the top's registers beside the packer and the top's AXI budget
# (doc/constraints.rst). The status outputs come before axi_*, which would
# otherwise also match axi_error.

[[timing.port]]
name = ["hold", "capturing", "drained", "busy", "axi_error", "stopped*", "ovf_pulse", "tri_*"]
modes = ["func"]
output_ns = [0.0, 0.200]

[[timing.port]]
name = ["rst_n", "clk_en", "cmd_*", "res_*"]
modes = ["func"]
input_ns = [0.025, 0.250]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.005, 0.250]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [-0.045, 0.495]
output_ns = [0.0, 0.495]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# PORT BUDGETS, SCAN SHIFT MODE
# The minimum input delays are the functional ones, since both modes clock
# the same registers from the same tree.

[[timing.port]]
name = ["*"]
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["rst_n", "clk_en", "cmd_*", "res_*"]
modes = ["shift"]
input_ns = [0.025, 5.0]

[[timing.port]]
name = ["cfg_*"]
modes = ["shift"]
input_ns = [0.005, 5.0]

[[timing.port]]
name = ["axi_*"]
modes = ["shift"]
input_ns = [-0.045, 5.0]

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [-0.020, 5.0]

# DRIVERS AND LOADS

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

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
