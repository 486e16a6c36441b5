# PCS ROWS
# The strip rows are taken out again once the grid has their rails, so that
# placement and the clock tree see the same rows as before. The hook before
# global routing puts them back for the port buffers.
source [file join [file dirname [info script]] edges.tcl]
puts "Removed [remove_pcs_rows] rows from the PCS bands until global routing"

source $::env(FLOW_COMMON)/check_macros.tcl
source $::env(FLOW_COMMON)/check_supply.tcl
write_def $::env(RESULTS_DIR)/2_floorplan.def
