# LEGALITY
set violations [check_placement -verbose -report_file_name $::env(REPORTS_DIR)/3_place_violations.rpt]
if {$violations > 0} {
  error "post_detail_place.tcl: $violations placement violations"
}
source $::env(FLOW_COMMON)/check_macros.tcl
source $::env(FLOW_COMMON)/check_supply.tcl

# OWN CELLS
# The partitions are left out, so the figures are the top's own logic.
set cells 0
set area 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "CORE" } {
    incr cells
    set area [expr { $area + [$master getWidth] * [$master getHeight] }]
  }
}
set area [expr { $area / pow([[ord::get_db_block] getDbUnitsPerMicron], 2) }]
utl::report "Top cells [format {%d, area %.0f um2} $cells $area]"

# TIMING
estimate_parasitics -placement
set ::env(TIMING_REPORT_NAME) 3_place_timing.rpt
source $::env(FLOW_COMMON)/report_timing.tcl

# VIEWS
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
