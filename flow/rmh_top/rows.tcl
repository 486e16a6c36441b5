set block [ord::get_db_block]

source [file join [file dirname [info script]] edges.tcl]
lassign [partition_edges] column_left column_right band_top

cut_rows

# ROWS
# Above the south band only the centre column and the PCS bands keep rows,
# so the channel between the partitions stays plain.
set trimmed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] < $band_top } {
    continue
  }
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
