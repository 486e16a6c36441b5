# Rows beside the SRAMs are cut across the halo as well, so that no rail is
# left in the gap between the two SRAMs of a row, where no cell may go and no
# strap of the regular pattern lands. Rows of the logic band stay whole.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y 0 -row_min_width 10
