read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(PAIR_VIEWS)/rmh_port_pair.lef
read_def $::env(TOP_DEF)

# Cells and pins only, at a width that keeps the file small.
save_image -width 900 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(TOP_PICTURE)
