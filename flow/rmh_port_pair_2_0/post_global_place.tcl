# SCAN AND SPARES
# The chains are stitched by location as in release 1.x; the spare cells
# come after, so that no spare flop joins a chain.
orfs_write_db $::env(RESULTS_DIR)/3_3_place_gp_unstitched.odb
source $::env(FLOW_COMMON)/scan_stitch.tcl
source $::env(FLOW_COMMON)/spare_groups.tcl
source $::env(SPARE_GROUPS_TCL)
place_spare_groups $spare_groups $spare_contents
