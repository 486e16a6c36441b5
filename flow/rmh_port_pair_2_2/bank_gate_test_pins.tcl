# BANK CLOCK GATES
# Synthesis ties the test pin of the gates that it adds low. Each one joins
# the scan enable here, like the unit gates, so that every bank shifts in scan.
set block [ord::get_db_block]
set enable_net [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set joined 0
set removed 0
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(BANK_CLOCK_GATE) && [string match clockgate* [$inst getName]]} {
    lappend gates $inst
  }
}
foreach inst $gates {
  set test_pin [$inst findITerm SCE]
  set net [$test_pin getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL" || ![string match *tielo* [[[$driver getInst] getMaster] getName]]} {
    error "bank_gate_test_pins.tcl: [$inst getName] has its test pin on no tie-low cell"
  }
  $test_pin disconnect
  $test_pin connect $enable_net
  incr joined

  # The floorplan gave each tie load a cell of its own, which now drives nothing.
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "bank_gate_test_pins.tcl: $joined bank clock gates joined to $::env(SCAN_ENABLE_PORT), $removed tie cells removed"

source $::env(BANK_GATE_NEXT_TCL)
