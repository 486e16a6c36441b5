# Left and right edges of the centre column and the top of the south band, in
# database units, as the placed partitions leave them.
proc partition_edges {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set column_left [$die xMin]
  set column_right [$die xMax]
  set band_top [$die yMax]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne "rmh_port_pair" } {
      continue
    }
    set box [$inst getBBox]
    if { [$inst getOrient] eq "R0" } {
      set column_left [expr { max($column_left, [$box xMax]) }]
    } else {
      set column_right [expr { min($column_right, [$box xMin]) }]
    }
    set band_top [expr { min($band_top, [$box yMin]) }]
  }
  return [list $column_left $column_right $band_top]
}
