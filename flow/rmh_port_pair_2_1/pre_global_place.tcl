# COLUMN DENSITY
# In 2.0 the global router found its over-capacity edges in two places: at
# both ends of the west column, where the framers' CRC logic crowds next to
# the PCS pins and its wires turn into the bands, and in the middle of the
# east column, in front of the top-side pins. Those parts of the columns
# get a density cap for the global placer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set end_length [expr {round($::env(PAIR_COLUMN_END) * $dbu)}]
set middle_length [expr {round($::env(PAIR_COLUMN_MIDDLE) * $dbu)}]

set strip_left [$core xMax]
set strip_right [$core xMin]
set strip_bottom [$core yMax]
set strip_top [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    set strip_left [expr {min($strip_left, [$box xMin])}]
    set strip_right [expr {max($strip_right, [$box xMax])}]
    set strip_bottom [expr {min($strip_bottom, [$box yMin])}]
    set strip_top [expr {max($strip_top, [$box yMax])}]
  }
}
set middle [expr {([$core yMin] + [$core yMax]) / 2}]

set areas [list \
  [list [$core xMin] [expr {$strip_top - $end_length}] $strip_left $strip_top] \
  [list [$core xMin] $strip_bottom $strip_left [expr {$strip_bottom + $end_length}]] \
  [list $strip_right [expr {$middle - $middle_length / 2}] [$core xMax] [expr {$middle + $middle_length / 2}]]]
foreach area $areas {
  set blockage [odb::dbBlockage_create $block {*}$area]
  $blockage setMaxDensity $::env(PAIR_COLUMN_DENSITY)
  puts [format "pre_global_place.tcl: density %.0f%% in %s um" $::env(PAIR_COLUMN_DENSITY) \
    [lmap value $area {format %.1f [expr {$value / double($dbu)}]}]]
}
