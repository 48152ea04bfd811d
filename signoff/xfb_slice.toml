include = "signoff/xfb_slice.limits.toml"
design = "designs/xfb_slice.json"

[files]
synth = "build/xfb_slice/synth/synth.v"
def = "build/xfb_slice/pnr/final.def"
gds = "build/xfb_slice/pnr/final.gds"

# PORT BUDGETS, FUNCTIONAL MODE
# Derived from the top's registers beside each partition (doc/constraints.rst).

[[timing.port]]
name = ["rst_n", "clk_en", "arm", "arm_count*", "go", "hold"]
modes = ["func"]
input_ns = [0.015, 0.250]

[[timing.port]]
name = ["wr_*", "comp_sel*"]
modes = ["func"]
input_ns = [0.0, 0.250]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.350]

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
name = ["rst_n", "clk_en", "arm", "arm_count*", "go", "hold"]
modes = ["shift"]
input_ns = [0.015, 5.0]

[[timing.port]]
name = ["wr_*", "comp_sel*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [-0.030, 5.0]

# DRIVERS AND LOADS

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement; functional mode holds scan_en at 0"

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

# POWER
# The bench run that gives the activity; the idle comparison passes -D "workload=+test=idle +seed=2".
[vars]
workload = "+test=workload +seed=1"

[power]
workload = "$workload"
