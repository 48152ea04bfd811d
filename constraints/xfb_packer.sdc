# MODE
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
if {$mode ni {func shift}} { error "xfb_packer.sdc: unknown mode $mode" }

# CLOCK
if {$mode eq "func"} { set clk_period 888 } else { set clk_period 10000 }

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE PINS
if {$mode eq "func"} { set static 0 } else { set static 1 }
# scan_en is static: 0 in functional mode, 1 in shift.
set_case_analysis $static [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
# Timing views are written without the driver, which would be counted into every arc.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORT GROUPS
set control_in {rst_n clk_en cmd_start cmd_restart cmd_stop cmd_reselect}
set config_in {cfg_base cfg_size cfg_stride cfg_active cfg_comp_en cfg_comp_buf cfg_comp_off}
set result_in {res_valid res_last res_empty res_data}
set status_out {hold capturing drained busy axi_error stopped ovf_pulse tri_generated tri_written}
set axi_in {axi_awready axi_wready axi_bid axi_bresp axi_bvalid}
set axi_out {
  axi_awid axi_awaddr axi_awlen axi_awsize axi_awburst axi_awlock axi_awcache axi_awprot axi_awqos axi_awvalid
  axi_wdata axi_wstrb axi_wlast axi_wvalid
  axi_bready
}
set scan_inputs {scan_en scan_in}
set scan_outputs {scan_out}

# PORT BUDGETS
# Inputs come from top registers beside the packer and outputs go to top
# registers beside it. The AXI ports are the top's, behind its port buffers.
source /opt/signoff/sdc.tcl
set fabric [at_mean_arrival clk]

# MINIMUM INPUT DELAYS
# Each is the earliest arrival that the top delivers at the group, after the
# packer's mean clock arrival, at FF and SS in both modes (run r12), less
# 10 ps and rounded down to 5 ps. The AXI and scan data inputs come straight
# from the top's ports, whose minimum of 0 counts from the top's own mean
# arrival, so they can arrive ahead of the packer's mean. The scan enable
# keeps 0, because its path is the top's tree across the die, which a smaller
# floor plan shortens most.
set min_control 25
set min_config 5
set min_result 25
set min_axi -45
set min_scan_enable 0
set min_scan_data -20

if {$mode eq "func"} {
  set_input_delay {*}$fabric -max 250 [get_ports [concat $control_in $config_in $result_in]]
  set_output_delay {*}$fabric -max 200 [get_ports $status_out]
  set_output_delay {*}$fabric -min 0 [get_ports $status_out]

  set_input_delay {*}$fabric -max 495 [get_ports $axi_in]
  set_output_delay {*}$fabric -max 495 [get_ports $axi_out]
  set_output_delay {*}$fabric -min 0 [get_ports $axi_out]

  # Scan data is unobserved in functional mode and gets 40% of the period.
  set_input_delay {*}$fabric -max [expr {0.4 * $clk_period}] [get_ports $scan_inputs]
  set_output_delay {*}$fabric -max [expr {0.4 * $clk_period}] [get_ports $scan_outputs]
  set_output_delay {*}$fabric -min 0 [get_ports $scan_outputs]
} else {
  # Shift: the top's 4 ns and up to 1 ns of its routing to the packer.
  set all_in [get_ports [concat $control_in $config_in $result_in $axi_in $scan_inputs]]
  set all_out [get_ports [concat $status_out $axi_out $scan_outputs]]
  set_input_delay {*}$fabric -max 5000 $all_in
  set_output_delay {*}$fabric -max 5000 $all_out
  set_output_delay {*}$fabric -min 0 $all_out
}

set_input_delay {*}$fabric -min $min_control [get_ports $control_in]
set_input_delay {*}$fabric -min $min_config [get_ports $config_in]
set_input_delay {*}$fabric -min $min_result [get_ports $result_in]
set_input_delay {*}$fabric -min $min_axi [get_ports $axi_in]
set_input_delay {*}$fabric -min $min_scan_enable [get_ports scan_en]
set_input_delay {*}$fabric -min $min_scan_data [get_ports scan_in]

# APPEND LOOP
if {$mode eq "func"} {
  set append_loop {u_append.beat* u_append.low* u_append.room* u_append.fits* u_append.stopped_q* u_append.may_issue* u_append.may_place*}
  set append_config {u_config.receive* u_config.record_length*}
  # The stepping-B0 fit change adds up to 200 ps of spare gates to this loop, so
  # it keeps 250 ps of the period in reserve. The timer takes the uncertainty and
  # setup off the bound as it does off the period.
  set_max_delay [expr {$clk_period - 250}] -from [get_cells [concat $append_loop $append_config]] -to [get_cells $append_loop]

  set fit_decision {u_append.fits* u_append.stopped_q* u_append.may_place* u_config.receive*}
  # The same change lengthens every path through the fit decision, which also
  # reaches the pass register and the input queue, so these keep the reserve too.
  set_max_delay [expr {$clk_period - 250}] -from [get_cells $fit_decision] -to [all_registers]
}
