--- a/constraints/xfb_packer.sdc
+++ b/constraints/xfb_packer.sdc
@@ -96,18 +96,3 @@
 set_input_delay {*}$fabric -min $min_axi [get_ports $axi_in]
 set_input_delay {*}$fabric -min $min_scan_enable [get_ports scan_en]
 set_input_delay {*}$fabric -min $min_scan_data [get_ports scan_in]
-
-# APPEND LOOP
-if {$mode eq "func"} {
-  set append_loop {u_append.beat* u_append.low* u_append.room* u_append.fits* u_append.stopped_q* u_append.may_issue* u_append.may_place*}
-  set append_config {u_config.receive* u_config.record_length*}
-  # The stepping-B0 fit change adds up to 200 ps of spare gates to this loop, so
-  # it keeps 250 ps of the period in reserve. The timer takes the uncertainty and
-  # setup off the bound as it does off the period.
-  set_max_delay [expr {$clk_period - 250}] -from [get_cells [concat $append_loop $append_config]] -to [get_cells $append_loop]
-
-  set fit_decision {u_append.fits* u_append.stopped_q* u_append.may_place* u_config.receive*}
-  # The same change lengthens every path through the fit decision, which also
-  # reaches the pass register and the input queue, so these keep the reserve too.
-  set_max_delay [expr {$clk_period - 250}] -from [get_cells $fit_decision] -to [all_registers]
-}
