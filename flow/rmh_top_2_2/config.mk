# Release 2.1's configuration, around the 2.2 partition
TOP22_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PAIR_VIEWS ?= $(abspath $(TOP22_DIR)/../../build/rmh_port_pair_2_2/views)
PAIR_GDS ?= $(abspath $(TOP22_DIR)/../../build/rmh_port_pair_2_2/final.gds)
include $(TOP22_DIR)/../rmh_top_2_1/config.mk

# FLOORPLAN
# The bank gates' test pins join the scan enable ahead of the scan swap.
export BANK_GATE_NEXT_TCL := $(POST_FLOORPLAN_TCL)
export POST_FLOORPLAN_TCL = $(TOP22_DIR)/../rmh_port_pair_2_2/bank_gate_test_pins.tcl
export BANK_CLOCK_GATE = sg13g2_slgcp_1

# ROUTING
export TOP21_POST_GLOBAL_ROUTE_TCL := $(POST_GLOBAL_ROUTE_TCL)
export POST_GLOBAL_ROUTE_TCL = $(TOP22_DIR)/post_global_route.tcl
