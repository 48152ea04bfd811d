# MODE
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
if {$mode ni {func shift}} { error "xfb_slice.sdc: unknown mode $mode" }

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

# The SRAM macros have a typical view only, so they take 10%.
set macros [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# DRIVERS AND LOADS
# Timing views are written without the driver, which would be counted into every arc.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORT GROUPS
set control_in {rst_n clk_en arm arm_count go hold}
set write_in {wr_valid wr_kind wr_index wr_data comp_sel}
set result_out {res_valid res_last res_empty res_data res_tail}
set scan_inputs {scan_en scan_in}
set scan_outputs {scan_out}

# PORT BUDGETS
# Inputs come from top registers beside the slice. Results cross the die to
# the select pipeline, over the south slices for the north pair.
source /opt/signoff/sdc.tcl
set fabric [at_mean_arrival clk]

# MINIMUM INPUT DELAYS
# Each is the earliest arrival that the top delivers at the group, after the
# slice's mean clock arrival, at FF and SS in both modes and over the four
# slices (run r12), less 10 ps and rounded down to 5 ps. Scan data comes
# straight from the top's scan ports, whose minimum of 0 counts from the top's
# own mean arrival, so it can arrive ahead of the slice's mean. The scan
# enable keeps 0, because its path is the top's tree across the die, which a
# smaller floor plan shortens most.
set min_control 15
set min_write 0
set min_scan_enable 0
set min_scan_data -30

if {$mode eq "func"} {
  set_input_delay {*}$fabric -max 250 [get_ports [concat $control_in $write_in]]
  set_output_delay {*}$fabric -max 350 [get_ports $result_out]
  set_output_delay {*}$fabric -min 0 [get_ports $result_out]

  # Scan data is unobserved in functional mode and gets 40% of the period.
  set_input_delay {*}$fabric -max [expr {0.4 * $clk_period}] [get_ports $scan_inputs]
  set_output_delay {*}$fabric -max [expr {0.4 * $clk_period}] [get_ports $scan_outputs]
  set_output_delay {*}$fabric -min 0 [get_ports $scan_outputs]
} else {
  # Shift: the top's 4 ns and up to 1 ns of its routing to the slice.
  set_input_delay {*}$fabric -max 5000 [get_ports [concat $control_in $write_in $scan_inputs]]
  set_output_delay {*}$fabric -max 5000 [get_ports [concat $result_out $scan_outputs]]
  set_output_delay {*}$fabric -min 0 [get_ports [concat $result_out $scan_outputs]]
}

set_input_delay {*}$fabric -min $min_control [get_ports $control_in]
set_input_delay {*}$fabric -min $min_write [get_ports $write_in]
set_input_delay {*}$fabric -min $min_scan_enable [get_ports scan_en]
set_input_delay {*}$fabric -min $min_scan_data [get_ports scan_in]
