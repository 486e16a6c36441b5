# Spare-cell groups of the partition (doc/plan.rst, spare cells): a grid of
# 8 by 2 over the logic band between the SRAM rows, 176.4 um apart along it
# and 172 um across it, each group at the centre of its cell of the grid.
set spare_contents {
  {dff  sg13g2_sdfrbpq_1 2}
  {nand sg13g2_nand2_1   2}
  {nor  sg13g2_nor2_1    2}
  {inv  sg13g2_inv_1     2}
  {mux  sg13g2_mux2_1    1}
  {ao   sg13g2_a21o_1    1}
  {xnor sg13g2_xnor2_1   1}
}

set spare_groups {}
foreach {row y} {s 312.8 n 484.8} {
  for {set column 0} {$column < 8} {incr column} {
    lappend spare_groups [list "p$row$column" [format %.1f [expr {4.8 + 88.2 + 176.4 * $column}]] $y]
  }
}

# A group's cells lie within 30 um (along x plus along y) of its centre. The
# two flops need free runs of 35 sites, which are rare where the logic is
# dense, so a centre where the group does not fit moves to the nearest place
# within 90 um where it does. A site under an old Metal2 wire costs as much
# as 15 um of distance, so that the router seldom has to move an old wire
# to reach the new pins.
set spare_options {-reach 30 -snap 90 -wire_cost 15}
