# SRAM STRIP
# Release 2.0 (doc/plan.rst, "Derivative 2.0"): the four SRAMs stand turned
# in one strip across the middle of the core, from the outer (west) edge
# inwards: egress a with its pins east, the first pin channel, egress b with
# its pins west, the back gap, ingress a with its pins east, the second pin
# channel, and ingress b with its pins west. R90 puts the macro's pin edge
# (its south edge) on the east and R270 on the west. The strip stands
# PAIR_OUTER_BAND plus a side halo in from the west core edge and is centred
# between the north and south core edges. Every SRAM is found by query and
# placed from its own master's size.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc um_to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
set outer_band [um_to_dbu $::env(PAIR_OUTER_BAND)]
set channel [um_to_dbu $::env(PAIR_PIN_CHANNEL)]
set back_gap [um_to_dbu $::env(PAIR_BACK_GAP)]
set pin_halo [um_to_dbu $::env(PAIR_PIN_HALO)]
set side_halo [um_to_dbu $::env(PAIR_SIDE_HALO)]

set plan {
  u_a_egress  R90  0
  u_b_egress  R270 1
  u_a_ingress R90  2
  u_b_ingress R270 3
}
set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set found 0
  foreach {prefix orient slot} $plan {
    if {[string match "${prefix}*" [$inst getName]]} {
      dict set srams $slot [list $inst $orient]
      set found 1
    }
  }
  if {!$found} {
    error "macros.tcl: no place is planned for [$inst getName]"
  }
}
if {[dict size $srams] != 4} {
  error "macros.tcl: [dict size $srams] SRAMs found, 4 planned"
}

# Positions along x: each slot after the previous one, with a pin channel
# between the two SRAMs of a pair and the back gap between the pairs.
set x [expr {[$core xMin] + $outer_band + $side_halo}]
set x [expr {(($x - [$core xMin] + $site_width - 1) / $site_width) * $site_width + [$core xMin]}]
for {set slot 0} {$slot < 4} {incr slot} {
  lassign [dict get $srams $slot] inst orient
  set master [$inst getMaster]
  # Turned, the macro's height is its width
  set width [$master getHeight]
  set height [$master getWidth]
  set y [expr {([$core yMin] + [$core yMax] - $height) / 2}]
  set y [expr {(($y - [$core yMin]) / $row_height) * $row_height + [$core yMin]}]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts "macros.tcl: [$inst getName] at [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $orient"

  # HALO
  # Hard blockages keep standard cells off the macro: the pin edge keeps the
  # wider halo, the other edges the side halo.
  set west [expr {$orient eq "R270" ? $pin_halo : $side_halo}]
  set east [expr {$orient eq "R90" ? $pin_halo : $side_halo}]
  odb::dbBlockage_create $block \
    [expr {max([$core xMin], [$box xMin] - $west)}] \
    [expr {max([$core yMin], [$box yMin] - $side_halo)}] \
    [expr {min([$core xMax], [$box xMax] + $east)}] \
    [expr {min([$core yMax], [$box yMax] + $side_halo)}]

  set gap [expr {$slot % 2 == 0 ? $channel : $back_gap}]
  set x [expr {[$box xMax] + $gap}]
  set x [expr {(($x - [$core xMin] + $site_width - 1) / $site_width) * $site_width + [$core xMin]}]
}
set inner [expr {([$core xMax] - $x + $gap) / double($dbu) - $::env(PAIR_SIDE_HALO)}]
puts "macros.tcl: inner band [format %.2f $inner] um wide"
