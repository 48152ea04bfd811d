1i set sw_budget 400
0,/^set_input_delay 400\.0000 /s//set_input_delay $sw_budget /
