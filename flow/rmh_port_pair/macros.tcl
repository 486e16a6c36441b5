set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# SRAM ROWS
# Port a takes the north row and port b the south row, flipped, so that the
# pins of both rows face the logic band. In each row the egress SRAM sits at
# the west end near the PCS pins and the ingress SRAM at the east end.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {u_([ab])_(egress|ingress)} $name -> port unit]} {
    error "macros.tcl: no place is planned for $name"
  }
  set width [$master getWidth]
  set height [$master getHeight]

  if {$unit eq "egress"} {
    set x [$core xMin]
  } else {
    set x [expr {[$core xMax] - $width}]
  }
  if {$port eq "a"} {
    set y [expr {[$core yMax] - $height}]
    set orient R0
  } else {
    set y [$core yMin]
    set orient MX
  }
  set x [expr {($x / $grid) * $grid}]
  set y [expr {($y / $grid) * $grid}]

  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts "macros.tcl: $name at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient"

  # HALO
  # A hard blockage keeps standard cells off the SRAM pin edge.
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$core xMin], [$box xMin] - round($halo_x * $dbu))}] \
    [expr {max([$core yMin], [$box yMin] - round($halo_y * $dbu))}] \
    [expr {min([$core xMax], [$box xMax] + round($halo_x * $dbu))}] \
    [expr {min([$core yMax], [$box yMax] + round($halo_y * $dbu))}]
}
