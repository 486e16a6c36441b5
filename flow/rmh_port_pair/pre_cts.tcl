set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set clock_port [$block findBTerm $::env(PAIR_CLOCK_PORT)]
set clock_box [[lindex [$clock_port getBPins] 0] getBBox]
set clock_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]

# UNIT CLOCK GATES
# Every load of the clock pin is a unit gate. They go into two columns beside
# the pin, so that each gated branch starts within about 50 um of it.
set gates {}
foreach iterm [[$clock_port getNet] getITerms] {
  set inst [$iterm getInst]
  if {[$inst findITerm GCLK] eq "NULL"} {
    error "pre_cts.tcl: [$inst getName] on the clock pin is no clock gate"
  }
  lappend gates $inst
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
set ::clock_gates [lmap gate $gates {$gate getName}]
set rows [expr {([llength $gates] + 1) / 2}]
set first_row [expr {($clock_y - [$core yMin]) / $row_height - $rows / 2}]
set index 0
foreach gate $gates {
  set width [[$gate getMaster] getWidth]
  set column [expr {$index % 2}]
  set row [expr {$first_row + $index / 2}]
  set x [expr {[$core xMax] - round(6 * $dbu) - ($column + 1) * ($width + round(4 * $dbu))}]
  set y [expr {[$core yMin] + $row * $row_height}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  incr index
}

# SRAM CLOCK PINS
# The SRAM clock pins are taken off their gate while the tree is built, and
# post_cts.tcl hangs them on it again ahead of their registers.
set ::sram_clock_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "pre_cts.tcl: [$inst getName]/$pin has no clock"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "GCLK"} {
      error "pre_cts.tcl: [$inst getName]/$pin is not clocked by a unit gate"
    }
    dict set ::sram_clock_gates [$inst getName] [[$driver getInst] getName]
    $iterm disconnect
  }
}
puts "pre_cts.tcl: [llength $gates] clock gates moved beside the clock pin, [dict size $::sram_clock_gates] SRAMs taken off the tree"

# The gates are held where they stand, or the tree builder moves them back
# towards their registers.
detailed_placement
check_placement -verbose
foreach gate $gates {
  $gate setPlacementStatus FIRM
}
