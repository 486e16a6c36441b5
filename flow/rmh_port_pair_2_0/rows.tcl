# ROWS
# Rows are cut across the SRAMs and their side halo in both directions, so
# that no Metal1 rail runs along a turned SRAM's north or south edge, where
# the macro's Metal1 reaches its boundary, and none is left in the back gap
# or a halo, where no cell may go.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 10
