# LEGALITY
# check_placement stops the flow with an error on any overlap or cell off
# its site, macros included.
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/3_place_violations.rpt
source $::env(FLOW_COMMON)/check_macros.tcl
source $::env(FLOW_COMMON)/check_supply.tcl

# TIMING
# The stitched chains bring new paths, so endpoints are checked again.
if {![check_setup -verbose -unconstrained_endpoints]} {
  error "post_detail_place.tcl: unconstrained endpoints after scan stitching"
}
estimate_parasitics -placement
set ::env(TIMING_REPORT_NAME) 3_place_timing.rpt
source $::env(FLOW_COMMON)/report_timing.tcl

# VIEWS
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
