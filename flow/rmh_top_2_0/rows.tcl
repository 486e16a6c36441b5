set block [ord::get_db_block]

source [file join [file dirname [info script]] .. rmh_top edges.tcl]
lassign [partition_edges] column_left column_right band_top

cut_rows

# ROWS
# Only the centre column keeps rows, from the south edge to the north edge,
# so the channel between the partitions and the die-edge strips stay plain
# until the PCS rows are added for the port buffers.
set trimmed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  set site_width [$site getWidth]
  lassign [$row getOrigin] origin_x origin_y
  set left [expr { max([$box xMin], $column_left) }]
  set left [expr { $origin_x + (($left - $origin_x + $site_width - 1) / $site_width) * $site_width }]
  set sites [expr { (min([$box xMax], $column_right) - $left) / $site_width }]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  incr trimmed
  if { $sites > 0 } {
    odb::dbRow_create $block $name $site $left $origin_y $orient HORIZONTAL $sites $site_width
  }
}
puts "Trimmed $trimmed rows to the centre column"
puts "Added [add_pcs_rows] rows in the PCS bands"
