source $::env(FLOW_COMMON)/check_macros.tcl
source $::env(FLOW_COMMON)/check_supply.tcl
write_def $::env(RESULTS_DIR)/2_floorplan.def
