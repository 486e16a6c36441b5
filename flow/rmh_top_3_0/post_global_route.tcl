# LONG WIRES
# The estimate at global route missed the slew of the port buffer that
# drives test_mode 1.6 mm up the column to the reset synchronizers' muxes
# (1.50 ns extracted, run top30_04). Design repair with a bound on wire
# length puts repeaters on every net longer than TOP_MAX_WIRE_LENGTH before
# the 2.2 hook's repairs.
global_route -start_incremental
repair_design -max_wire_length $::env(TOP_MAX_WIRE_LENGTH) -slew_margin $::env(SLEW_MARGIN)

# A buffer of drive 2 or less still reached 1.0 ns on the 1 mm left to it
# (run top30_05), so every such buffer on a net of more than
# TOP_STRONG_REACH is sized to drive 8.
set block [ord::get_db_block]
set reach [expr {$::env(TOP_STRONG_REACH) * [$block getDbUnitsPerMicron]}]
set resized 0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_buf_[12]$} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] > $reach} {
    replace_cell [$inst getName] sg13g2_buf_8
    incr resized
  }
}
puts "post_global_route.tcl: $resized buffers on nets over $::env(TOP_STRONG_REACH) um sized to drive 8"
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_wire_repair.rpt
estimate_parasitics -global_routing

source $::env(TOP22_POST_GLOBAL_ROUTE_TCL)
