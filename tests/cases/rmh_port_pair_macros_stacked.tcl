# Stacks every SRAM at the core origin, 3 nm off the manufacturing grid.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    $inst setLocation [expr {[$core xMin] + 3}] [$core yMin]
    $inst setPlacementStatus FIRM
  }
}
