0,/\[get_ports {sw_valid}\]/s//[get_ports {sw_valid_old}]/
