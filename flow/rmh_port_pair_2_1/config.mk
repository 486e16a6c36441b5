# Release 2.0's configuration: floorplan, SRAM places, pins, power grid,
# rows, scan, spares and clock-tree hooks
PAIR21_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
include $(PAIR21_DIR)/../rmh_port_pair_2_0/config.mk

# DESIGN
export SDC_FILE ?= $(PAIR21_DIR)/../../constraints/release_2_1/rmh_port_pair_func.sdc

# POWER
# The 2.0 grid with narrower stacks between the rails and the straps
export PDN_TCL = $(PAIR21_DIR)/pdn.tcl
export PAIR_STACK_COLUMNS = 1

# PLACEMENT
# The ends of the west column and the middle of the east column are capped
# for the global placer, which then fills them to about a third.
export PRE_GLOBAL_PLACE_TCL = $(PAIR21_DIR)/pre_global_place.tcl
export PAIR20_POST_GLOBAL_PLACE_TCL := $(POST_GLOBAL_PLACE_TCL)
export POST_GLOBAL_PLACE_TCL = $(PAIR21_DIR)/post_global_place.tcl
export PAIR_COLUMN_END = 150
export PAIR_COLUMN_MIDDLE = 240
export PAIR_COLUMN_DENSITY = 50

# Repairs aim 20% under the 0.75 ns slew limit, because sign-off's extraction
# read up to 11% more slew than the flow's estimate (run pair21_06).
export SLEW_MARGIN = 20

# CLOCK TREE
# The flow's constraints take the shift mode's input arrivals for hold, so
# the margin need not cover them as 2.0's did.
export HOLD_SLACK_MARGIN = 0.1

# ROUTING
export GRT_REPORT_TCL := $(POST_GLOBAL_ROUTE_TCL)
export POST_GLOBAL_ROUTE_TCL = $(PAIR21_DIR)/post_global_route.tcl
export WEAK_DRIVER_REACH = 350
export WEAK_DRIVER_BUFFER = sg13g2_buf_2
