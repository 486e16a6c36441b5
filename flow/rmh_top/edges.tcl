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

# The strips along the west and east die edges get rows over the height of
# the partitions' PCS pins, one row more on each side, for the port buffers.
# Each takes its site and orientation from the column row at the same height.
# The rows stop two sites short of the partition, because cell pins right at
# its edge break the Metal1 spacing to its blockage.
proc add_pcs_rows {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set template [lindex [$block getRows] 0]
  set row_height [[$template getSite] getHeight]
  set gap [expr { 2 * [[$template getSite] getWidth] }]

  set bands {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne "rmh_port_pair" } {
      continue
    }
    set low ""
    set high ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || ![regexp {^(rx|tx)[0-7]_} [$net getName]] } {
        continue
      }
      set box [$iterm getBBox]
      set low [expr { $low eq "" ? [$box yMin] : min($low, [$box yMin]) }]
      set high [expr { $high eq "" ? [$box yMax] : max($high, [$box yMax]) }]
    }
    if { $low eq "" } {
      continue
    }
    set box [$inst getBBox]
    if { [$inst getOrient] eq "R0" } {
      set strip [list [$die xMin] [expr { [$box xMin] - $gap }]]
    } else {
      set strip [list [expr { [$box xMax] + $gap }] [$die xMax]]
    }
    lappend bands [list {*}$strip [expr { $low - $row_height }] [expr { $high + $row_height }]]
  }

  set added 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    set site_width [$site getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set index 0
    foreach band $bands {
      lassign $band band_left band_right band_low band_high
      incr index
      if { [$box yMin] < $band_low || [$box yMax] > $band_high || [info exists made($index,$origin_y)] } {
        continue
      }
      set made($index,$origin_y) 1
      set left [expr { $origin_x + (($band_left - $origin_x + $site_width - 1) / $site_width) * $site_width }]
      set sites [expr { ($band_right - $left) / $site_width }]
      if { $sites > 0 } {
        odb::dbRow_create $block [$row getName]_pcs$index $site $left $origin_y [$row getOrient] HORIZONTAL $sites $site_width
        incr added
      }
    }
  }
  return $added
}

proc remove_pcs_rows {} {
  set removed 0
  foreach row [[ord::get_db_block] getRows] {
    if { [string match *_pcs* [$row getName]] } {
      odb::dbRow_destroy $row
      incr removed
    }
  }
  return $removed
}
