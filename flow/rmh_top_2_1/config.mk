# Release 2.0's configuration: die, partition places, pins, power grid,
# column rows, scan, spares and clock-tree hooks
TOP21_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PAIR_VIEWS ?= $(abspath $(TOP21_DIR)/../../build/rmh_port_pair_2_1/views)
PAIR_GDS ?= $(abspath $(TOP21_DIR)/../../build/rmh_port_pair_2_1/final.gds)
include $(TOP21_DIR)/../rmh_top_2_0/config.mk

# PLACEMENT AND ROUTING
# Repairs aim 20% under the 0.75 ns slew limit, because sign-off's extraction
# of the column's long wires read up to 17% more slew than the flow's
# estimate (run top21_01).
export SLEW_MARGIN = 20
export GRT_REPORT_TCL := $(POST_GLOBAL_ROUTE_TCL)
export POST_GLOBAL_ROUTE_TCL = $(TOP21_DIR)/../rmh_port_pair_2_1/post_global_route.tcl
export WEAK_DRIVER_REACH = 350
export WEAK_DRIVER_BUFFER = sg13g2_buf_2
