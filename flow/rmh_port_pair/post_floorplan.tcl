orfs_write_db $::env(RESULTS_DIR)/2_1_floorplan_plain.odb

# Scan flops go in before the power grid, which the swap must not meet.
source $::env(FLOW_COMMON)/scan_swap.tcl
