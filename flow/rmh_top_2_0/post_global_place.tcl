# SPARES
source $::env(FLOW_COMMON)/spare_groups.tcl
source $::env(SPARE_GROUPS_TCL)
place_spare_groups $spare_groups $spare_contents
