# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# The TopMetal1 pairs are laid so that one pair runs up the middle of the
# centre column. The TopMetal2 straps are 10 um wide, so a VDD and a VSS
# strap keep 10 um apart, over the 5 um that wide TopMetal2 needs.
set block [ord::get_db_block]
set centre [ord::dbu_to_microns [expr { ([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2 }]]
set column_offset [expr { fmod($centre - 11.0, 100.0) }]

define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 6.0 -spacing 10.0 -pitch 100.0 -offset $column_offset
add_pdn_stripe -grid top -layer TopMetal2 -width 10.0 -spacing 10.0 -pitch 100.0 -offset 20.0 -extend_to_boundary

# EDGE STRIPS
# A Metal4 pair runs up each die-edge strip and feeds the rails of the PCS
# rows there from the TopMetal2 straps. A TopMetal1 pair in the strip was cut
# short beside the partitions' TopMetal1 blockage, so Metal4 is used instead.
# The pair keeps 1.5 um from the die edge, clear of the PCS pins, and 3.08 um
# from the partition.
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
foreach offset [list 2.5 [expr { $die_width - 6.0 }]] {
  add_pdn_stripe -grid top -layer Metal4 -width 2.0 -spacing 1.5 -pitch 10.0 -offset $offset -number_of_straps 1
}
add_pdn_connect -grid top -layers {Metal1 Metal4}
add_pdn_connect -grid top -layers {Metal4 TopMetal2}
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# PARTITIONS
# Each partition brings its supply on TopMetal1 pins, joined to the TopMetal2
# straps by TopVia2 alone.
define_pdn_grid -name partition -macro -cells {^rmh_port_pair$} -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
