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
