set ::env(TIMING_REPORT_NAME) 5_1_grt_timing.rpt
source $::env(FLOW_COMMON)/report_timing.tcl
