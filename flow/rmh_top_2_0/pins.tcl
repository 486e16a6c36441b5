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
# The bus, clock, reset and test pins sit at the foot of the centre column,
# two Metal2 tracks apart and centred on it: scan inputs, AHB-Lite inputs,
# then the clocks, resets and test pins in the middle under the clock trunk,
# then AHB-Lite outputs and scan outputs. The committed pin order holds what
# this gives, and sign-off compares the two.
source [file join [file dirname [info script]] .. rmh_top edges.tcl]
lassign [partition_edges] column_left column_right band_top
set groups {
  {scan_in*}
  {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_hwdata*}
  {scan_en test_mode rst_pcs_n rst_core_n clk_core clk_fabric rst_fabric_n}
  {ahb_hreadyout ahb_hresp ahb_hrdata*}
  {scan_out*}
}
set names {}
foreach group $groups {
  foreach pattern $group {
    set matches {}
    foreach port [get_ports $pattern] {
      lappend matches [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $matches]
  }
}
set south_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![regexp {^(rx|tx)[0-7]_} $name] && [$bterm getSigType] ni {POWER GROUND} && $name ni $names } {
    utl::error FLW 903 "Port $name has no place on the south edge."
  }
}
set pitch 0.96
set centre [ord::dbu_to_microns [expr { ($column_left + $column_right) / 2 }]]
set x [expr { 0.48 * round(($centre - ([llength $names] - 1) * $pitch / 2) / 0.48) }]
if { $x < [ord::dbu_to_microns $column_left] + 5 } {
  utl::error FLW 904 "[llength $names] south pins do not fit under the centre column."
}
foreach name $names {
  place_pin -pin_name $name -layer Metal2 -location [list $x 0] -force_to_die_boundary
  set x [expr { $x + $pitch }]
  incr south_count
}
puts "Placed $south_count south pins under the centre column"
