# SLEW AFTER TIMING REPAIR
# Timing repair can leave a new buffer driving its net right at the slew
# limit, which extraction then reads over it, so design repair runs once more
# with the margin before detailed routing.
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt
estimate_parasitics -global_routing

source $::env(GRT_REPORT_TCL)
