# INPUT BUFFERS
# Timing repair may take a port's loads off the buffer that the flow put at
# the port: in one layout bc_valid drove two unit gates straight from its
# pin. Every signal input whose pin still meets more than one cell gets a
# buffer again, for all those loads.
set block [ord::get_db_block]
set rebuffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
      || [$bterm getName] eq $::env(PAIR_CLOCK_PORT)} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![string match sg13g2_antenna* [$master getName]]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= 1} {
    continue
  }
  set pins [lmap iterm $loads {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -load_pins $pins -buffer_name input -net_name input
  incr rebuffered
}
puts "pre_global_route.tcl: $rebuffered input ports buffered again"
if {$rebuffered > 0} {
  detailed_placement
}

source $::env(FLOW_COMMON)/../rmh_port_pair/pre_global_route.tcl
