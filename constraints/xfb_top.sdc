# MODE
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
if {$mode ni {func shift}} { error "xfb_top.sdc: unknown mode $mode" }

# CLOCKS
# Scan shift runs both clocks at 10 ns from their own ports.
if {$mode eq "func"} { set clk_period 888 } else { set clk_period 10000 }
set pclk_period 10000

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# CROSSINGS
# clk and pclk are asynchronous. Every path between them ends at a synchronizer
# or at a register qualified by one, and gets one period of the receiving clock.

# Fabric to APB: bounded by one pclk period.
set_max_delay -ignore_clock_latency $pclk_period -from [get_clocks clk] -to [get_clocks pclk]
# APB to fabric: bounded by one clk period.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to [get_clocks clk]
# Fabric to APB: no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# APB to fabric: no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# MODE PINS
if {$mode eq "func"} { set static 0 } else { set static 1 }
# scan_en and test_mode are static: both 0 in functional mode, both 1 in shift.
set_case_analysis $static [get_ports {scan_en test_mode}]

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

# RESETS
# In functional mode both resets are asserted asynchronously and reach only the
# first stages of their synchronizers (rst_n on both clocks, presetn on pclk).
# The input delay only anchors the port for the timer. The bounds below count
# from the port itself, so it takes no reference pin.
if {$mode eq "func"} {
  set_input_delay -clock clk 0 [get_ports rst_n]
  set_input_delay -clock pclk 0 [get_ports presetn]

  # Asynchronous reset into the clk synchronizer: bounded by one clk period.
  set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n] -to [get_clocks clk]
  # Asynchronous reset into the pclk synchronizer: bounded by one pclk period.
  set_max_delay -ignore_clock_latency $pclk_period -from [get_ports rst_n] -to [get_clocks pclk]
  # Asynchronous reset: no hold relation to either clock.
  set_false_path -hold -from [get_ports rst_n]
  # Asynchronous reset into the pclk synchronizer: bounded by one pclk period.
  set_max_delay -ignore_clock_latency $pclk_period -from [get_ports presetn]
  # Asynchronous reset: no hold relation to pclk.
  set_false_path -hold -from [get_ports presetn]
}

# PORT GROUPS
set sw_in {sw_valid sw_addr sw_data}
set sw_out {sw_ready}
set wgd_in {wgd_valid wgd_data}
set wgd_out {wgd_ready}
set axi_in {axi_awready axi_wready axi_bid axi_bresp axi_bvalid}
set axi_out {
  axi_awid axi_awaddr axi_awlen axi_awsize axi_awburst axi_awlock axi_awcache axi_awprot axi_awqos axi_awvalid
  axi_wdata axi_wstrb axi_wlast axi_wvalid
  axi_bready
}
set apb_in {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}
set apb_out {apb_prdata apb_pready apb_pslverr}

# Chains 0 to 23 shift on clk, chain 24 on pclk.
set fabric_scan_in {scan_en}
set fabric_scan_out {}
for {set chain 0} {$chain < 24} {incr chain} {
  lappend fabric_scan_in "scan_in\[$chain\]"
  lappend fabric_scan_out "scan_out\[$chain\]"
}
set apb_scan_in {scan_in[24]}
set apb_scan_out {scan_out[24]}

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set fabric [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

if {$mode eq "func"} {
  set_input_delay {*}$fabric -max 400 [get_ports $sw_in]
  set_input_delay {*}$fabric -min 0 [get_ports $sw_in]
  set_output_delay {*}$fabric -max 400 [get_ports $sw_out]
  set_output_delay {*}$fabric -min 0 [get_ports $sw_out]

  set_input_delay {*}$fabric -max 360 [get_ports $wgd_in]
  set_input_delay {*}$fabric -min 0 [get_ports $wgd_in]
  set_output_delay {*}$fabric -max 360 [get_ports $wgd_out]
  set_output_delay {*}$fabric -min 0 [get_ports $wgd_out]

  set_input_delay {*}$fabric -max 445 [get_ports $axi_in]
  set_input_delay {*}$fabric -min 0 [get_ports $axi_in]
  set_output_delay {*}$fabric -max 445 [get_ports $axi_out]
  set_output_delay {*}$fabric -min 0 [get_ports $axi_out]

  set_input_delay {*}$apb -max 4000 [get_ports $apb_in]
  set_input_delay {*}$apb -min 0 [get_ports $apb_in]
  set_output_delay {*}$apb -max 4000 [get_ports $apb_out]
  set_output_delay {*}$apb -min 0 [get_ports $apb_out]

  # Scan data is unobserved in functional mode and gets 40% of its clock.
  set_input_delay {*}$fabric -max [expr {0.4 * $clk_period}] [get_ports $fabric_scan_in]
  set_input_delay {*}$fabric -min 0 [get_ports $fabric_scan_in]
  set_output_delay {*}$fabric -max [expr {0.4 * $clk_period}] [get_ports $fabric_scan_out]
  set_output_delay {*}$fabric -min 0 [get_ports $fabric_scan_out]
  set_input_delay {*}$apb -max [expr {0.4 * $pclk_period}] [get_ports $apb_scan_in]
  set_input_delay {*}$apb -min 0 [get_ports $apb_scan_in]
  set_output_delay {*}$apb -max [expr {0.4 * $pclk_period}] [get_ports $apb_scan_out]
  set_output_delay {*}$apb -min 0 [get_ports $apb_scan_out]
} else {
  # Shift: every port 4 ns against its own 10 ns clock. With the reset
  # synchronizers bypassed, the resets are timed like data.
  set fabric_in [get_ports [concat rst_n test_mode $sw_in $wgd_in $axi_in $fabric_scan_in]]
  set fabric_out [get_ports [concat $sw_out $wgd_out $axi_out $fabric_scan_out]]
  set apb_all_in [get_ports [concat presetn $apb_in $apb_scan_in]]
  set apb_all_out [get_ports [concat $apb_out $apb_scan_out]]

  set_input_delay {*}$fabric -max 4000 $fabric_in
  set_input_delay {*}$fabric -min 0 $fabric_in
  set_output_delay {*}$fabric -max 4000 $fabric_out
  set_output_delay {*}$fabric -min 0 $fabric_out
  set_input_delay {*}$apb -max 4000 $apb_all_in
  set_input_delay {*}$apb -min 0 $apb_all_in
  set_output_delay {*}$apb -max 4000 $apb_all_out
  set_output_delay {*}$apb -min 0 $apb_all_out
}

# CONSTANT OUTPUTS
# Every AXI write is one aligned 64-byte INCR beat with ID 0, so the packer
# ties these outputs and its timing view has no arc to them. Case analysis on
# the packer's pins gives the top the same constants.
foreach {port width value} {
  axi_awaddr 6 0
  axi_awid 4 0
  axi_awlen 8 0
  axi_awsize 3 6
  axi_awburst 2 1
  axi_awcache 4 2
  axi_awprot 3 0
  axi_awqos 4 0
} {
  for {set bit 0} {$bit < $width} {incr bit} {
    set_case_analysis [expr {($value >> $bit) & 1}] [get_pins "u_packer/$port\[$bit\]"]
  }
}
set_case_analysis 0 [get_pins u_packer/axi_awlock]
set_case_analysis 1 [get_pins u_packer/axi_wlast]
