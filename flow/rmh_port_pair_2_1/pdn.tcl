# GLOBAL CONNECTIONS
# The SRAM array supply is tied to the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails under vertical TopMetal1 straps, which are the partition's
# supply pins, in a pattern symmetric about the vertical centre line so that
# the mirrored copies land on the same top-level grid. The pitch is half of
# 1.x's: each turned SRAM's VDD! bars lie in a zone 47 um wide along its pin
# edge, and only a VDD strap every 37.8 um is sure to cross every such zone.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_width [expr {[[$block getCoreArea] dx] / double($dbu)}]
set strap_pitch 37.8
set strap_width 4.0
set strap_pitches [expr {int(floor(($core_width - $strap_width) / $strap_pitch))}]
set strap_offset [expr {($core_width - $strap_pitches * $strap_pitch) / 2.0}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width \
  -spacing [expr {$strap_pitch / 2 - $strap_width}] -pitch $strap_pitch -offset $strap_offset
# Each stack from a rail to a strap is one cut wide. A stack as wide as the
# strap took 4 um of Metal2 and Metal4 at every rail, and the global router
# ran out of vertical tracks where those strips met the crowded columns.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $::env(PAIR_STACK_COLUMNS)

# SRAM GRID
# Turned, the SRAMs' Metal4 supply pins run east to west, 8.84 um apart with
# VDD and VSS alternating. The macro's two halves sit on lattices 3.06 um
# apart, so no single set of Metal5 straps lands on all of them. The vertical
# TopMetal1 straps cross every pin instead, and each crossing of a strap
# with a pin of its own net gets a via stack from Metal4 to TopMetal1.
# Crossings that only graze a pin get no via and are reported.
set sram_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" && [$master getName] ni $sram_masters} {
    lappend sram_masters [$master getName]
  }
}
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}
