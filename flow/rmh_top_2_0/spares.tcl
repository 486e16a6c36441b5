# Spare-cell groups of the 2.0 top (doc/plan.rst, spare cells): release
# 1.1's contents, with a drive-4 buffer for the long wires, in two files of
# seven groups a quarter and three quarters across the centre column, evenly
# up the die. The places are worked out from the partitions as placed.
set spare_contents {
  {dff  sg13g2_sdfrbpq_1 2}
  {nand sg13g2_nand2_1   2}
  {nor  sg13g2_nor2_1    2}
  {inv  sg13g2_inv_1     2}
  {mux  sg13g2_mux2_1    1}
  {ao   sg13g2_a21o_1    1}
  {xnor sg13g2_xnor2_1   1}
  {buf  sg13g2_buf_4     1}
}

source [file join [file dirname [info script]] .. rmh_top edges.tcl]
lassign [partition_edges] column_left column_right band_top
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set spare_groups {}
foreach file {0 1} fraction {0.25 0.75} {
  set x [expr {($column_left + $fraction * ($column_right - $column_left)) / $dbu}]
  for {set level 0} {$level < 7} {incr level} {
    set y [expr {([$die yMin] + ($level + 0.5) * [$die dy] / 7.0) / $dbu}]
    lappend spare_groups [list "tc$file$level" [format %.1f $x] [format %.1f $y]]
  }
}
