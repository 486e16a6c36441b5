source $::env(PAIR21_PRE_GLOBAL_PLACE_TCL)

# PIN-EDGE KEEP-OUT
# The first 3.0 trial left one gcell edge over capacity, in the last gcell
# column in front of the top-side pins, where the unit gates' delay stages
# crowd beside clk_core. The core's part of that column is kept free of
# cells over the pin span, so that its Metal2 tracks serve the pin wires.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set low [$die yMax]
set high [$die yMin]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box xMax] == [$die xMax]} {
      set low [expr {min($low, [$box yMin])}]
      set high [expr {max($high, [$box yMax])}]
    }
  }
}
set width [expr {round($::env(PAIR_PIN_KEEPOUT) * $dbu)}]
set margin [expr {round(10 * $dbu)}]
odb::dbBlockage_create $block [expr {[$core xMax] - $width}] [expr {$low - $margin}] [$core xMax] [expr {$high + $margin}]
puts [format "pre_global_place.tcl: no cells in %.2f um along the east core edge from %.2f to %.2f um" \
  $::env(PAIR_PIN_KEEPOUT) [expr {($low - $margin) / double($dbu)}] [expr {($high + $margin) / double($dbu)}]]
