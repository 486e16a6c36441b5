# Spare-cell groups of the 2.0 partition (doc/plan.rst, spare cells): the
# contents of release 1.1's groups, 16 groups spread over the logic as it
# stands around the SRAM strip: five along the middle of the north band and
# five along the south band, evenly over the core's width, two in each pin
# channel and two in the inner column, at a third and two thirds of the
# strip's height. The places are worked out from the SRAMs as placed.
set spare_contents {
  {dff  sg13g2_sdfrbpq_1 2}
  {nand sg13g2_nand2_1   2}
  {nor  sg13g2_nor2_1    2}
  {inv  sg13g2_inv_1     2}
  {mux  sg13g2_mux2_1    1}
  {ao   sg13g2_a21o_1    1}
  {xnor sg13g2_xnor2_1   1}
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend boxes [$inst getBBox]
  }
}
set boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes]
if {[llength $boxes] != 4} {
  error "spares.tcl: [llength $boxes] SRAMs, 4 planned"
}
set side_halo [expr {$::env(PAIR_SIDE_HALO) * $dbu}]
set strip_bottom [expr {[[lindex $boxes 0] yMin] - $side_halo}]
set strip_top [expr {[[lindex $boxes 0] yMax] + $side_halo}]
set north [expr {($strip_top + [$core yMax]) / 2 / $dbu}]
set south [expr {($strip_bottom + [$core yMin]) / 2 / $dbu}]
set spare_groups {}
for {set column 0} {$column < 5} {incr column} {
  set x [expr {([$core xMin] + ($column + 0.5) * [$core dx] / 5.0) / $dbu}]
  lappend spare_groups [list "pn$column" [format %.1f $x] [format %.1f $north]]
  lappend spare_groups [list "ps$column" [format %.1f $x] [format %.1f $south]]
}
set channel_1 [expr {([[lindex $boxes 0] xMax] + [[lindex $boxes 1] xMin]) / 2 / $dbu}]
set channel_2 [expr {([[lindex $boxes 2] xMax] + [[lindex $boxes 3] xMin]) / 2 / $dbu}]
set inner [expr {([[lindex $boxes 3] xMax] + $side_halo + [$core xMax]) / 2 / $dbu}]
foreach {name x} [list pc $channel_1 pd $channel_2 pi $inner] {
  foreach n {0 1} fraction {0.333 0.667} {
    set y [expr {($strip_bottom + $fraction * ($strip_top - $strip_bottom)) / $dbu}]
    lappend spare_groups [list "$name$n" [format %.1f $x] [format %.1f $y]]
  }
}
