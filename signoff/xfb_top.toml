include = ["signoff/xfb_top.limits.toml", "signoff/xfb_top.sources.toml"]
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

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "wgd_data[3]", "wgd_data[4]", "wgd_data[5]", "wgd_data[6]", "wgd_data[7]", "wgd_data[17]", "wgd_data[18]", "wgd_data[19]", "wgd_data[20]", "wgd_data[21]", "wgd_data[22]", "wgd_data[23]", "wgd_data[24]", "wgd_data[25]", "wgd_data[26]", "wgd_data[27]", "wgd_data[28]", "wgd_data[29]", "wgd_data[30]", "wgd_data[31]", "wgd_data[32]", "wgd_data[33]", "wgd_data[34]", "wgd_data[35]", "wgd_data[36]", "wgd_data[37]", "wgd_data[38]", "wgd_data[39]", "wgd_data[40]", "wgd_data[41]", "wgd_data[42]", "wgd_data[43]", "wgd_data[44]", "wgd_data[45]", "wgd_data[46]", "wgd_data[47]", "wgd_data[48]", "wgd_data[49]", "wgd_data[50]", "wgd_data[51]", "wgd_data[52]", "wgd_data[53]", "wgd_data[54]", "wgd_data[55]", "wgd_data[56]", "wgd_data[57]", "wgd_data[58]", "wgd_data[59]", "wgd_data[60]", "wgd_data[61]", "wgd_data[62]", "wgd_data[63]"]
reason = "APB accesses are word aligned, and descriptor bits outside the kind, slice and triangle count are ignored, as the interface specifies"

# CROSSINGS

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "presetn"]
to = ["u_reset_fabric.stage1", "u_reset_fabric_apb.stage1", "u_reset_apb.stage1"]
reason = "each reset enters its own two-flop synchronizer in each domain that it resets or informs"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.enable_cross", "u_apb_regs.command_cross", "u_apb_regs.ovf_ack", "u_commands.command_ack", "u_commands.ovf_request", "u_commands.status_fabric", "u_reset_apb.stage2"]
reason = "capture enable level, command toggle, overflow request and acknowledge, command acknowledge, status levels and the APB reset seen by the fabric, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.comp_sel", "u_apb_regs.base_low", "u_apb_regs.base_high", "u_apb_regs.size_words", "u_apb_regs.buffer_active", "u_apb_regs.buffer_stride", "u_apb_regs.map_enable", "u_apb_regs.map_buffer", "u_apb_regs.map_offset"]
reason = "configuration is written only while capture is off and copied on the synchronized enable edge"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.restart_request", "u_apb_regs.snapshot_request"]
reason = "command bits are held until the synchronized command toggle has been taken"

[[crossing]]
scheme = "qualified"
from = ["u_query_counters.generated_held", "u_query_counters.written_held"]
reason = "the counter copies are held from the snapshot until the next request, and read after the synchronized acknowledge"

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
gds = "build/xfb_slice/pnr/final.gds"
lib = { slow = "build/xfb_slice/pnr/xfb_slice_slow.lib", typical = "build/xfb_slice/pnr/xfb_slice_typical.lib", fast = "build/xfb_slice/pnr/xfb_slice_fast.lib" }
# The slice's own A0 run, named, since the B0 copy's run of the same slice
# (xfb_slice_b0) lies under build/signoff too and reads the patched RTL
report = "build/signoff/xfb_slice/report.json"

[[macro]]
name = "xfb_packer"
lef = "build/xfb_packer/pnr/xfb_packer.lef"
gds = "build/xfb_packer/pnr/final.gds"
lib = { slow = "build/xfb_packer/pnr/xfb_packer_slow.lib", typical = "build/xfb_packer/pnr/xfb_packer_typical.lib", fast = "build/xfb_packer/pnr/xfb_packer_fast.lib" }
report = "build/signoff/xfb_packer/report.json"

# POWER
# The bench run that gives the activity; the idle comparison passes -D "workload=+test=idle +seed=2".
[vars]
workload = "+test=workload +seed=1"

[power]
workload = "$workload"
