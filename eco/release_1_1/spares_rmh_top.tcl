# Spare-cell groups of the top's own logic (doc/plan.rst, spare cells), in the
# top's coordinates. The top's cells lie in two places: the south cluster
# below the partitions (x 925 to 1950 um, y 0 to 363 um, 55 to 75% logic)
# and the column between them (x 1430.9 to 1550.9 um, dense from y 465 to
# 1280 um and sparse up to 1680 um). The cluster gets a grid of 4 by 2,
# 256 um apart along x and 182 um along y; the column five groups on its
# centre line, 240 um apart from y 560 to 1520 um.
# The contents are the partition's and a buffer of drive 4, for the top's
# long wires between the partitions.
set spare_contents {
  {dff  sg13g2_sdfrbpq_1 2}
  {nand sg13g2_nand2_1   2}
  {nor  sg13g2_nor2_1    2}
  {inv  sg13g2_inv_1     2}
  {mux  sg13g2_mux2_1    1}
  {ao   sg13g2_a21o_1    1}
  {xnor sg13g2_xnor2_1   1}
  {buf  sg13g2_buf_4     1}
}

set spare_groups {}
foreach {row y} {0 90.8 1 272.5} {
  for {set column 0} {$column < 4} {incr column} {
    lappend spare_groups [list "ts[expr {4 * $row + $column}]" [format %.1f [expr {925.0 + 128.1 + 256.2 * $column}]] $y]
  }
}
for {set n 0} {$n < 5} {incr n} {
  lappend spare_groups [list "tc$n" 1490.9 [expr {560.0 + 240.0 * $n}]]
}

# As at the partition: cells within 30 um of the centre, a centre moved by
# up to 90 um where the group does not fit, old Metal2 wires shunned.
set spare_options {-reach 30 -snap 90 -wire_cost 15}
