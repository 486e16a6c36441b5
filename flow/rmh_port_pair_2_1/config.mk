# Release 2.0's configuration: floorplan, SRAM places, pins, power grid,
# rows, scan, spares and clock-tree hooks
PAIR21_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
include $(PAIR21_DIR)/../rmh_port_pair_2_0/config.mk

# DESIGN
export SDC_FILE ?= $(PAIR21_DIR)/../../constraints/release_2_1/rmh_port_pair_func.sdc

# CLOCK TREE
# The flow's constraints take the shift mode's input arrivals for hold, so
# the margin need not cover them as 2.0's did.
export HOLD_SLACK_MARGIN = 0.1

# PLACEMENT
# The ends of the west column and the middle of the east column are capped
# for the global placer, which then fills them to about 45% (doc/plan.rst,
# "Speed grade 2.1").
export PRE_GLOBAL_PLACE_TCL = $(PAIR21_DIR)/pre_global_place.tcl
export PAIR20_POST_GLOBAL_PLACE_TCL := $(POST_GLOBAL_PLACE_TCL)
export POST_GLOBAL_PLACE_TCL = $(PAIR21_DIR)/post_global_place.tcl
export PAIR_COLUMN_END = 150
export PAIR_COLUMN_MIDDLE = 240
export PAIR_COLUMN_DENSITY = 60

# POWER
# The 2.0 grid with narrower stacks between the rails and the straps
export PDN_TCL = $(PAIR21_DIR)/pdn.tcl
export PAIR_STACK_COLUMNS = 1
