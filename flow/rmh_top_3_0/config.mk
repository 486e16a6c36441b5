# Release 2.2's configuration, around the 3.0 partition
TOP30_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PAIR_VIEWS ?= $(abspath $(TOP30_DIR)/../../build/rmh_port_pair_3_0/views)
PAIR_GDS ?= $(abspath $(TOP30_DIR)/../../build/rmh_port_pair_3_0/final.gds)
include $(TOP30_DIR)/../rmh_top_2_2/config.mk

# FLOORPLAN
# Die-edge strips of 20 sites put the partitions' PCS pins within 10 um of
# the die edge. The centre column starts the top's own cells and spares at
# 52% of its rows (doc/plan.rst, "Area recovery 3.0").
export TOP_EDGE = 9.60
export TOP_COLUMN = 198.24

# CLOCK TREE
# The delay stages that balance the top's branch stand behind its gates, so
# that they are quiet while a gate is shut. The bank gates' outputs get
# trees of their own.
export TOP_STAGES_BEHIND_GATES = 1
export TOP_TREE_BANK_GATES = 1

# The balance counts the flops behind the bank gates, not the gates' clock
# inputs, in the registers' mean arrival.
export TOP_BALANCE_THROUGH_GATES = 1

# Five delay cells at the scan_en port put its change at a clk_core edge
# in the middle of the window that the registers' clocks leave it
# (specification, "Scan enable at the core clock").
export TOP_SCAN_ENABLE_STAGES = 5

# PLACEMENT
# No cell stays in the first row under the south pins after the clock tree.
export TOP_PIN_ROW_KEEPOUT = 1

# The gated sequencer banks stand two gates deep, and sign-off read their
# hold from the unit's grant 0.0004 ns under the +0.05 ns margin (run
# top30_05) with the flow's 0.05 ns, so the flow keeps 0.08 ns.
export HOLD_SLACK_MARGIN = 0.08

# ROUTING
# The Metal2 and Metal3 cuts leave the die-edge strips and the partitions'
# outer edges, as they leave the centre column. With the cut, the first
# trial overflowed 27 gcell edges along the east strip.
export TOP_EDGE_STRIPS_UNCUT = 1
export TOP22_POST_GLOBAL_ROUTE_TCL := $(POST_GLOBAL_ROUTE_TCL)
export POST_GLOBAL_ROUTE_TCL = $(TOP30_DIR)/post_global_route.tcl
export TOP_MAX_WIRE_LENGTH = 1000
export TOP_STRONG_REACH = 900
