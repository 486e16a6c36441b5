orfs_write_db $::env(RESULTS_DIR)/3_3_place_gp_unstitched.odb

source $::env(FLOW_COMMON)/scan_stitch.tcl
