# COLUMN DENSITY
# The detailed placer takes any blockage as a hard one and would clear the
# column parts that the global placer filled to the cap, so the caps go
# before legalization.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == $::env(PAIR_COLUMN_DENSITY)} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "post_global_place.tcl: $removed density caps removed"

source $::env(PAIR20_POST_GLOBAL_PLACE_TCL)
