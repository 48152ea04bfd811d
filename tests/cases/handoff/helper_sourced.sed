1i source sdc_helpers.tcl
