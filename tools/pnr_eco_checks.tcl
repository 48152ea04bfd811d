# laypnr's check for opens, dead ends and rings by metal alone, and its rule
# check of the wires as they stand, which routes nothing
note "wiring faults: [check_wiring]"
detailed_route -check_only -output_drc $report_dir/eco.drc.rpt
note "router rule violations: [rule_violations $report_dir/eco.drc.rpt]"
