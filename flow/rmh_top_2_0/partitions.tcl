set block [ord::get_db_block]
set die [$block getDieArea]

proc snap { value pitch } {
  expr { int(ceil($value / $pitch - 1e-6)) * $pitch }
}

# PARTITIONS
set pairs {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "rmh_port_pair" } {
    lappend pairs $inst
  }
}
if { [llength $pairs] != 4 } {
  utl::error FLW 901 "Expected four rmh_port_pair instances, found [llength $pairs]."
}

set master [[lindex $pairs 0] getMaster]
set pair_width [ord::dbu_to_microns [$master getWidth]]
set pair_height [ord::dbu_to_microns [$master getHeight]]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set edge $::env(TOP_EDGE)

# West pair at R0, east pair mirrored so that every top-side edge faces the
# centre column. Origins sit on the Metal2 and Metal3 track pitches, and
# the east strip is as wide as the west one.
set west_x [snap $edge 0.48]
set east_x [snap [expr { $die_width - $west_x - $pair_width }] 0.48]
set south_y [snap [expr { $die_height - $edge - 2 * $pair_height - $::env(TOP_CHANNEL) }] 0.42]
set north_y [snap [expr { $south_y + $pair_height + $::env(TOP_CHANNEL) }] 0.42]

set places {
  u_pair0 {west north R0}
  u_pair1 {west south R0}
  u_pair2 {east north MY}
  u_pair3 {east south MY}
}
foreach inst $pairs {
  set name [$inst getName]
  lassign [dict get $places $name] side row orient
  set x [set ${side}_x]
  set y [set ${row}_y]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "Partition %s at (%.2f, %.2f) %s" $name $x $y $orient]
}
