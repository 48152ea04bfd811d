$ a\
set_case_analysis 0 [get_pins u_slice1/clk]
