source [file join [file dirname [info script]] .. rmh_port_pair_shift.sdc]
