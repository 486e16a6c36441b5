source [file join [file dirname [info script]] .. .. constraints rmh_port_pair_func.sdc]
set_false_path -from [get_ports a_rx_vaild]
