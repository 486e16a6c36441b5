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
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# PARTITIONS
# Each partition brings its supply on TopMetal1 pins, joined to the TopMetal2
# straps by TopVia2 alone.
define_pdn_grid -name partition -macro -cells {^rmh_port_pair$} -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
