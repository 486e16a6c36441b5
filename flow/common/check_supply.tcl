# SUPPLY PINS
set block [ord::get_db_block]
set faults 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts "Error: unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr faults
    }
  }
}
if {$faults > 0} {
  error "check_supply.tcl: $faults supply pins are not connected"
}

# GRID
# Before placement only the grid itself can be checked. Once every cell is
# placed, each cell and SRAM supply pin must reach the grid too.
set placed 1
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    set placed 0
    break
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {$placed} {
      check_power_grid -net [$net getName]
    } else {
      check_power_grid -net [$net getName] -floorplanning
    }
  }
}
puts "Supply check passed"
