0,/^set_input_delay 400\.0000 /s//set_input_delay 410.0000 /
