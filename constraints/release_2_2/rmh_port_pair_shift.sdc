source [file join [file dirname [info script]] .. rmh_port_pair_shift.sdc]

# ELECTRICAL LIMITS
# The functional mode's limits, which sign-off holds in every mode
set_max_transition 0.75 [current_design]
set_max_fanout 8 [current_design]
