set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]

# PCS PINS
# Each rx and tx pin is placed on the west or east edge level with the
# partition pin that it feeds, so the wire between them is straight.
set pcs_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![regexp {^(rx|tx)([0-7])_} $name -> bundle port] } {
    continue
  }
  set target ""
  foreach iterm [[$bterm getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] getName] eq "rmh_port_pair" } {
      set target $iterm
    }
  }
  if { $target eq "" } {
    utl::error FLW 902 "Port $name does not reach a partition pin."
  }
  set box [$target getBBox]
  set y [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  set shape [lindex [[lindex [[$target getMTerm] getMPins] 0] getGeometry] 0]
  set layer [[$shape getTechLayer] getName]
  set x [expr { $port < 4 ? 0 : $die_width }]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  incr pcs_count
}
puts "Placed $pcs_count PCS pins at their partition pins"

# SOUTH EDGE
# Everything else goes on the south edge. The clocks, resets and test pins sit
# below the centre column, where the clock trunk starts, and the bus and scan
# pins within 700 um of it, next to the band's own logic.
source [file join [file dirname [info script]] edges.tcl]
lassign [lmap edge [partition_edges] { ord::dbu_to_microns $edge }] column_left column_right

set south_pins {}
set centre_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [regexp {^(rx|tx)[0-7]_} $name] || [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [regexp {^(clk_core|clk_fabric|rst_core_n|rst_fabric_n|rst_pcs_n|scan_en|test_mode)$} $name] } {
    lappend centre_pins $name
  } else {
    lappend south_pins $name
  }
}
set_io_pin_constraint -pin_names $centre_pins \
  -region bottom:[expr { $column_left + 10 }]-[expr { $column_right - 10 }]
set_io_pin_constraint -pin_names $south_pins \
  -region bottom:[expr { $column_left - 700 }]-[expr { $column_right + 700 }]
