# Release 2.1's configuration: floorplan, grid, density caps, repairs, scan,
# spares and clock-tree hooks
PAIR22_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
include $(PAIR22_DIR)/../rmh_port_pair_2_1/config.mk

# FLOORPLAN
# The bank gates' test pins join the scan enable ahead of the scan swap.
export BANK_GATE_NEXT_TCL := $(POST_FLOORPLAN_TCL)
export POST_FLOORPLAN_TCL = $(PAIR22_DIR)/bank_gate_test_pins.tcl
export BANK_CLOCK_GATE = sg13g2_slgcp_1

# CLOCK TREE
export POST_CTS_TCL = $(PAIR22_DIR)/post_cts.tcl
