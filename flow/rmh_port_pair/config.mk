export DESIGN_NAME = rmh_port_pair
export DESIGN_NICKNAME = rmh_port_pair
export PLATFORM = ihp-sg13g2
export FLOW_VARIANT = base

PAIR_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
export FLOW_COMMON := $(abspath $(PAIR_DIR)/../common)
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM := RM_IHPSG13_2P_512x32_c2_bm_bist

# DESIGN
# The netlist comes from synthesis outside the stock flow and is copied in as
# 1_2_yosys.v. 1_2_yosys.sdc sources SDC_FILE in place, so that the files it
# sources are found beside it.
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE ?= $(PAIR_DIR)/../../constraints/rmh_port_pair_func.sdc

# Scan enable stays free in layout, so that shift paths are timed and get hold
# repair with the functional ones.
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
# Core of 2940 sites by 209 rows. The width holds two SRAMs end to end with a
# 40 um gap. The height gives a logic band at 52% starting utilization
# between the SRAM rows and their halos, for DESC_DEPTH 8.
export CORE_WIDTH = 1411.20
export CORE_HEIGHT = 790.02
export CORE_MARGIN_X = 4.80
export CORE_MARGIN_Y = 3.78
export DIE_AREA = $(shell awk 'BEGIN { printf "0 0 %.2f %.2f", $(CORE_WIDTH) + 2 * $(CORE_MARGIN_X), $(CORE_HEIGHT) + 2 * $(CORE_MARGIN_Y) }')
export CORE_AREA = $(shell awk 'BEGIN { printf "%.2f %.2f %.2f %.2f", $(CORE_MARGIN_X), $(CORE_MARGIN_Y), $(CORE_WIDTH) + $(CORE_MARGIN_X), $(CORE_HEIGHT) + $(CORE_MARGIN_Y) }')
export START_UTILIZATION = 0.52
export MAKE_TRACKS = $(PAIR_DIR)/tracks.tcl
export FOOTPRINT_TCL = $(PAIR_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(PAIR_DIR)/post_floorplan.tcl
export SCAN_ENABLE_PORT = scan_en

# MACROS
export MACRO_PLACE_HALO = 20 20
export MACRO_PLACEMENT_TCL = $(PAIR_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_COMMON)/check_macros.tcl
export TAPCELL_TCL = $(PAIR_DIR)/rows.tcl

# POWER
export PDN_TCL = $(PAIR_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_COMMON)/check_supply.tcl

# PLACEMENT
export PLACE_DENSITY = 0.72
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PAIR_DIR)/post_global_place.tcl
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_CHAINS = 8
export SCAN_MAX_LENGTH = 1000
export SCAN_LAST_EXCLUDE = *stage1*
export POST_DETAIL_PLACE_TCL = $(PAIR_DIR)/post_detail_place.tcl

# CLOCK TREE
# The tree is built without repair. The hook after it reads the SDC again,
# clocks the SRAMs early and then repairs setup and hold. The SDC path is
# passed under a name of its own, because the stage drops SDC_FILE.
export PAIR_CLOCK_PORT = clk_core
export PRE_CTS_TCL = $(PAIR_DIR)/pre_cts.tcl
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PAIR_DIR)/post_cts.tcl
export PAIR_SDC_FILE = $(abspath $(SDC_FILE))
export PAIR_MACRO_HALO = $(lastword $(MACRO_PLACE_HALO))
export SRAM_CLOCK_ADVANCE = 1.0
# The specification's least advance for hold at the SRAM inputs, slow corner
export SRAM_CLOCK_LEAST_ADVANCE = 0.73
export SRAM_CLOCK_BUFFER = sg13g2_buf_8
export CLOCK_DELAY_CELL = sg13g2_dlygate4sd3_1

# Hold into the SRAM data and address pins needs a margin of its own.
export HOLD_SLACK_MARGIN = 0.1

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(PAIR_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(PAIR_DIR)/pre_global_route.tcl
export PORT_BUFFER_CELL = sg13g2_buf_4
export PORT_DIODE_CELL = sg13g2_antennanp
export POST_GLOBAL_ROUTE_TCL = $(PAIR_DIR)/post_global_route.tcl

# Decap cells break the kit's Metal1 spacing rule (M1.b), so the rows get
# plain fill only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
