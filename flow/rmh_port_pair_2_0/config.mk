export DESIGN_NAME = rmh_port_pair
export DESIGN_NICKNAME = rmh_port_pair
export PLATFORM = ihp-sg13g2
export FLOW_VARIANT = base

PAIR20_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PAIR1X_DIR := $(abspath $(PAIR20_DIR)/../rmh_port_pair)
export FLOW_COMMON := $(abspath $(PAIR20_DIR)/../common)
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM := RM_IHPSG13_2P_512x32_c2_bm_bist

# DESIGN
# The 1.2 copy's partition, synthesized with the kit update's don't-use
# list. The make fragment passes the raised extraction rules and RC.
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE ?= $(PAIR20_DIR)/../../constraints/rmh_port_pair_func.sdc
export FREE_TEST_PINS = 1

# LIBRARIES
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export CORNERS = slow fast
export LOAD_ADDITIONAL_FILES = 0

# RUN
export NUM_CORES = 8
export OR_SEED = 1

# FLOORPLAN
# The four SRAMs stand turned in one strip across the middle of the core:
# the two egress SRAMs on the west with their pin edges facing across a pin
# channel, the two ingress SRAMs likewise on the east, and the two pairs back
# to back. Logic runs in a band north of the strip (port a) and one south of
# it (port b), in the two pin channels, and in a column along each side edge:
# the outer one for the PCS pins and the inner one for the top-side pins.
# Widths in um. A pin edge keeps a halo of PAIR_PIN_HALO, every other SRAM
# edge one of PAIR_SIDE_HALO. The core height gives 52% starting utilization
# for the 2.0 netlist with its spare cells (doc/plan.rst, "Derivative 2.0").
export PAIR_OUTER_BAND = 40
export PAIR_INNER_BAND = 110
export PAIR_PIN_CHANNEL = 100
export PAIR_BACK_GAP = 4.8
export PAIR_PIN_HALO = 20
export PAIR_SIDE_HALO = 10
export CORE_WIDTH = 1253.76
export CORE_HEIGHT = 922.32
export CORE_MARGIN_X = 4.80
export CORE_MARGIN_Y = 3.78
export DIE_AREA = $(shell awk 'BEGIN { printf "0 0 %.2f %.2f", $(CORE_WIDTH) + 2 * $(CORE_MARGIN_X), $(CORE_HEIGHT) + 2 * $(CORE_MARGIN_Y) }')
export CORE_AREA = $(shell awk 'BEGIN { printf "%.2f %.2f %.2f %.2f", $(CORE_MARGIN_X), $(CORE_MARGIN_Y), $(CORE_WIDTH) + $(CORE_MARGIN_X), $(CORE_HEIGHT) + $(CORE_MARGIN_Y) }')
export START_UTILIZATION = 0.52
export MAKE_TRACKS = $(PAIR1X_DIR)/tracks.tcl
export FOOTPRINT_TCL = $(PAIR20_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(PAIR1X_DIR)/post_floorplan.tcl
export SCAN_ENABLE_PORT = scan_en

# MACROS
# The flow's own halo setting is the side halo; macros.tcl draws the wider
# one on the pin edges.
export MACRO_PLACE_HALO = $(PAIR_SIDE_HALO) $(PAIR_SIDE_HALO)
export MACRO_PLACEMENT_TCL = $(PAIR20_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_COMMON)/check_macros.tcl
export TAPCELL_TCL = $(PAIR20_DIR)/rows.tcl

# POWER
export PDN_TCL = $(PAIR20_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_COMMON)/check_supply.tcl

# PLACEMENT
export PLACE_DENSITY = 0.72
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PAIR20_DIR)/post_global_place.tcl
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_CHAINS = 8
export SCAN_MAX_LENGTH = 1000
export SCAN_LAST_EXCLUDE = *stage1*
export SPARE_GROUPS_TCL = $(PAIR20_DIR)/spares.tcl
export POST_DETAIL_PLACE_TCL = $(PAIR1X_DIR)/post_detail_place.tcl

# CLOCK TREE
export PAIR_CLOCK_PORT = clk_core
export PRE_CTS_TCL = $(PAIR1X_DIR)/pre_cts.tcl
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PAIR20_DIR)/post_cts.tcl
export PAIR_SDC_FILE = $(abspath $(SDC_FILE))
export PAIR_MACRO_HALO = $(PAIR_PIN_HALO)
export SRAM_CLOCK_ADVANCE = 1.0
export SRAM_CLOCK_LEAST_ADVANCE = 0.73
export SRAM_CLOCK_BUFFER = sg13g2_buf_8
export CLOCK_DELAY_CELL = sg13g2_dlygate4sd3_1
# The flow repairs the functional mode, where the cfg_ inputs arrive at least
# 0.1 ns after the clock; in shift mode they may arrive with it, so the
# margin is 0.05 ns above the 0.1 ns that the SRAM inputs need.
export HOLD_SLACK_MARGIN = 0.15

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(PAIR1X_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(PAIR20_DIR)/pre_global_route.tcl
export PORT_BUFFER_CELL = sg13g2_buf_4
export PORT_DIODE_CELL = sg13g2_antennanp
export POST_GLOBAL_ROUTE_TCL = $(PAIR1X_DIR)/post_global_route.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
