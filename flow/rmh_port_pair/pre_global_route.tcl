# PORT BUFFERS
# The scan chains are stitched after the ports were buffered, so the last
# flop of a chain can drive its scan output together with its own loads. An
# output that shares its net or hangs on a register directly gets a buffer of
# its own.
set block [ord::get_db_block]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  set shared [expr {[llength [$net getITerms]] > 1}]
  if {$driver ne "NULL" && ($shared || [[[$driver getInst] getMaster] isSequential])} {
    insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -load_pins [get_ports [$bterm getName]] \
      -buffer_name output -net_name output
    incr buffered
  }
}
puts "pre_global_route.tcl: $buffered output ports buffered"

# PORT DIODES
# The partition's abstract carries no antenna figures, so the top's router
# cannot see the gates behind an input pin. Each signal input gets a diode
# beside its pin. The clock is left alone, since its tree is built.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set diode [[ord::get_db] findMaster $::env(PORT_DIODE_CELL)]
set inset [expr {round(8 * $dbu)}]
set count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] - [$die xMin] < [$die xMax] - [$box xMax]} {
    set x [expr {[$box xMax] + $inset}]
  } else {
    set x [expr {[$box xMin] - $inset - [$diode getWidth]}]
  }
  regsub -all {[^A-Za-z0-9_]} [$bterm getName] _ suffix
  set inst [odb::dbInst_create $block $diode port_diode_$suffix]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr count
}
puts "pre_global_route.tcl: $count port diodes"
global_connect
detailed_placement
check_placement -verbose
