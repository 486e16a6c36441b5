# WEAK DRIVERS
# A drive-1 cell reaches the 0.75 ns slew limit on about 450 um of wire at
# the slow corner with the raised rules, and the estimate at global route can
# read half of the extracted slew on such a net, as on a hold delay cell
# that drove 516 um. No drive-1 cell is left on a net longer than
# WEAK_DRIVER_REACH: a buffer is sized up, and a delay cell, which keeps its
# delay, gets a buffer behind it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(WEAK_DRIVER_REACH) * $dbu}]
set resized 0
set buffered 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(buf_1|dlygate4sd[0-9]_1)$} $master] || [$inst isDoNotTouch]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
    continue
  }
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] <= $reach} {
    continue
  }
  if {$master eq "sg13g2_buf_1"} {
    replace_cell [$inst getName] $::env(WEAK_DRIVER_BUFFER)
    incr resized
  } else {
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $::env(WEAK_DRIVER_BUFFER) -net [get_nets [$net getName]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name weak_driver -net_name weak_driver
    incr buffered
  }
}
puts "post_global_route.tcl: $resized weak buffers sized up, $buffered delay cells buffered"

# SLEW AFTER TIMING REPAIR
# Timing repair can leave a new buffer driving its net right at the slow
# corner's slew limit, so design repair runs once more with the margin
# before detailed routing.
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt
estimate_parasitics -global_routing

source $::env(GRT_REPORT_TCL)
