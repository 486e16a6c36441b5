export DESIGN_NAME     = rmh_top
export DESIGN_NICKNAME = rmh_top
export PLATFORM        = ihp-sg13g2

TOP_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP1X_SCRIPTS := $(abspath $(TOP_SCRIPTS)/../rmh_top)
REPO_ROOT   := $(abspath $(TOP_SCRIPTS)/../..)
FLOW_COMMON ?= $(REPO_ROOT)/flow/common
PAIR_VIEWS  ?= $(REPO_ROOT)/build/rmh_port_pair_2_0/views
PAIR_GDS    ?= $(REPO_ROOT)/build/rmh_port_pair_2_0/final.gds

# DESIGN
# The netlist and SDC come from the make fragment, which synthesizes the top
# with the partition as a hard macro.
export SYNTH_NETLIST_FILES = $(RMH_TOP_NETLIST)
export SDC_FILE            = $(RMH_TOP_SDC)

# The flow times scan shift and the reset bypass with the functional paths,
# unless TOP_TEST_PINS is set to held.
TOP_TEST_PINS ?= free
ifeq ($(TOP_TEST_PINS),free)
export FREE_TEST_PINS = 1
endif

# LIBRARIES
export ADDITIONAL_LEFS      = $(PAIR_VIEWS)/rmh_port_pair.lef
export ADDITIONAL_SLOW_LIBS = $(PAIR_VIEWS)/rmh_port_pair_slow.lib
export ADDITIONAL_FAST_LIBS = $(PAIR_VIEWS)/rmh_port_pair_fast.lib
export ADDITIONAL_TYP_LIBS  = $(PAIR_VIEWS)/rmh_port_pair_typ.lib
export ADDITIONAL_GDS       = $(PAIR_GDS)
export CORNERS              = slow fast
export LOAD_ADDITIONAL_FILES = 0

# RUN
export OR_SEED = 1
export SKIP_REPORT_METRICS = 0

# FLOORPLAN
# Two partitions side by side with the centre column between them and two
# stacked with the plain channel between them. There is no south band: the
# top's own cells all sit in the column, which is sized for them to start at
# 52% of its rows (doc/plan.rst, "Derivative 2.0"), and the south pins sit
# at its foot.
PAIR_SIZE   := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(ADDITIONAL_LEFS) 2>/dev/null)
PAIR_WIDTH  := $(word 1,$(PAIR_SIZE))
PAIR_HEIGHT := $(word 2,$(PAIR_SIZE))
export TOP_EDGE    = 10
export TOP_COLUMN  = 191
export TOP_CHANNEL = 20

# The die is kept on the site width and the row height.
DIE_WIDTH  = $(shell awk 'BEGIN { w = 2 * $(TOP_EDGE) + 2 * $(PAIR_WIDTH) + $(TOP_COLUMN); printf "%.2f", 0.48 * int(w / 0.48 + 0.999) }')
DIE_HEIGHT = $(shell awk 'BEGIN { h = 2 * $(TOP_EDGE) + 2 * $(PAIR_HEIGHT) + $(TOP_CHANNEL); printf "%.2f", 3.78 * int(h / 3.78 + 0.999) }')
export DIE_AREA  = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(DIE_AREA)

# The partition's tracks, on the cell grid, so that its pins meet the top's
# tracks.
export MAKE_TRACKS   = $(REPO_ROOT)/flow/rmh_port_pair/tracks.tcl
export FASTROUTE_TCL = $(TOP1X_SCRIPTS)/fastroute.tcl

export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/scan_swap.tcl
export SCAN_ENABLE_PORT   = scan_en

# PARTITIONS
export MACRO_PLACE_HALO    = 0 0
export MACRO_PLACEMENT_TCL = $(TOP_SCRIPTS)/partitions.tcl
export TAPCELL_TCL         = $(TOP_SCRIPTS)/rows.tcl

# POWER
export PDN_TCL      = $(TOP_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(TOP1X_SCRIPTS)/post_pdn.tcl

# PLACEMENT
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export DONT_BUFFER_PORTS      = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_SCRIPTS)/scan_chains.tcl
export POST_GLOBAL_PLACE_TCL  = $(TOP_SCRIPTS)/post_global_place.tcl
export SPARE_GROUPS_TCL       = $(TOP_SCRIPTS)/spares.tcl
export PRE_IO_PLACEMENT_TCL   = $(TOP_SCRIPTS)/pins.tcl
export IO_PLACER_H            = Metal3
export IO_PLACER_V            = Metal2
export POST_DETAIL_PLACE_TCL  = $(TOP1X_SCRIPTS)/post_detail_place.tcl

# CLOCK TREE
# The hook before the tree lays the trunk, the split and the branches, and
# the builder works below the top's gates and on the fabric clock. The hook
# after it reads the SDC again, holds the top's branch back to the
# partitions' leaf latency and then repairs setup and hold. The SDC path is
# passed under a name of its own, because the stage drops SDC_FILE.
export PRE_CTS_TCL            = $(TOP_SCRIPTS)/pre_cts.tcl
export POST_CTS_TCL           = $(TOP1X_SCRIPTS)/post_cts.tcl
export CTS_CLUSTER_SIZE       = 8
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC_FILE           = $(abspath $(SDC_FILE))
export TOP_CLOCK_BUFFER       = sg13g2_buf_8
export TOP_RESET_BUFFER       = sg13g2_buf_4
export TOP_REPEATER_PITCH     = 300
export TOP_TREE_SKEW          = 0.2
export CLOCK_DELAY_CELL       = sg13g2_dlygate4sd3_1
export PAIR_CLOCK_VIEW        = $(ADDITIONAL_SLOW_LIBS)
export HOLD_SLACK_MARGIN      = 0.05

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export PRE_GLOBAL_ROUTE_TCL  = $(TOP1X_SCRIPTS)/pre_global_route.tcl
export PORT_BUFFER_CELL      = sg13g2_buf_2
export PORT_DIODE_CELL       = sg13g2_antennanp
export POST_GLOBAL_ROUTE_TCL = $(TOP1X_SCRIPTS)/post_global_route.tcl

# Decap cells break the kit's Metal1 spacing rule (M1.b), so the rows get
# plain fill only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
