TOP_BUILD    := $(BUILD)/rmh_top
TOP_SCRIPTS  := $(ROOT)/flow/rmh_top
TOP_THREADS  ?= 6
TOP_RTL_LIST ?= $(ROOT)/rtl/rmh_port_pair.f $(ROOT)/rtl/rmh_top.f
TOP_RTL       = $(addprefix $(ROOT)/,$(shell sed -e 's|//.*||' $(TOP_RTL_LIST) 2>/dev/null))
TOP_SDC      ?= $(ROOT)/constraints/rmh_top_func.sdc
TOP_NETLIST  := $(TOP_BUILD)/synth.v
TOP_RESULTS  := $(TOP_BUILD)/results/ihp-sg13g2/rmh_top/base
TOP_PICTURE  ?= $(ROOT)/runs/rmh_top_place.png

# The partition enters as its routed abstract, timing views and GDS, which
# the partition's own rules build.
TOP_PAIR_VIEWS := $(PAIR_VIEWS)
TOP_PAIR_LEF   := $(PAIR_VIEWS)/$(PAIR_TOP).lef
TOP_PAIR_GDS   := $(PAIR_WORK)/final.gds

TOP_KIT      := $(FLOW_HOME)/platforms/ihp-sg13g2

TOP_FLOW = cd $(TOP_BUILD) && $(ORFS) DESIGN_CONFIG=$(TOP_SCRIPTS)/config.mk WORK_HOME=$(TOP_BUILD) \
	FLOW_COMMON=$(ROOT)/flow/common RMH_TOP_NETLIST=$(TOP_NETLIST) RMH_TOP_SDC=$(TOP_SDC) PAIR_VIEWS=$(TOP_PAIR_VIEWS) \
	PAIR_GDS=$(TOP_PAIR_GDS) -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

TOP_STAGES := synth-top floorplan-top place-top cts-top grt-top route-top final-top
.PHONY: $(TOP_STAGES) picture-top picture-final-top

$(TOP_STAGES) $(TOP_NETLIST): THREADS = $(TOP_THREADS)
$(TOP_RESULTS)/%.odb: THREADS = $(TOP_THREADS)
$(TOP_BUILD)/final.gds: THREADS = $(TOP_THREADS)

# SYNTHESIS
# The partition is a hard macro, taken from its abstract and slow view. Its
# sources stay in the list, and the Liberty cell takes the place of its module.
TOP_SYNTH_LIBS = $(TOP_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(TOP_PAIR_VIEWS)/$(PAIR_TOP)_slow.lib
TOP_SYNTH_LEFS = $(TOP_KIT)/lef/sg13g2_tech.lef $(TOP_KIT)/lef/sg13g2_stdcell.lef $(TOP_PAIR_LEF)

synth-top: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_RTL_LIST) $(TOP_RTL) $(TOP_SDC) $(TOP_PAIR_LEF)
	mkdir -p $(TOP_BUILD)/synth
	rm -rf $(TOP_BUILD)/synth/stages
	cat $(TOP_RTL_LIST) > $(TOP_BUILD)/synth/rmh_top.f
	$(call synthesize,rmh_top,$(TOP_BUILD)/synth/rmh_top.f,$(TOP_SDC),$@,$(TOP_BUILD)/synth/stages,$(TOP_SYNTH_LIBS),$(TOP_SYNTH_LEFS),rmh_port_pair,) \
	  > $(TOP_BUILD)/synth/synth.log 2>&1 || { tail -20 $(TOP_BUILD)/synth/synth.log; exit 1; }
	grep -E ' cells$$| rmh_port_pair$$' $(TOP_BUILD)/synth_cells.rpt

# FLOORPLAN AND PLACEMENT
# The flow takes the netlist as its synthesis result, so its own synthesis
# step is skipped. The SDC sources its neighbours, which go along with it.
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST) $(wildcard $(dir $(TOP_SDC))*.sdc)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $@
	cp $(dir $(TOP_SDC))*.sdc $(TOP_RESULTS)/
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc

TOP_LATE_SCRIPTS := $(addprefix $(TOP_SCRIPTS)/,pre_cts.tcl post_cts.tcl pre_global_route.tcl post_global_route.tcl)
TOP_PLACE_SCRIPTS := $(TOP_SCRIPTS)/config.mk $(TOP_SCRIPTS)/pin_order.csv $(filter-out $(TOP_LATE_SCRIPTS),$(wildcard $(TOP_SCRIPTS)/*.tcl)) \
  $(filter-out %/handoff_%.tcl,$(wildcard $(ROOT)/flow/common/*.tcl))

floorplan-top: $(TOP_RESULTS)/1_2_yosys.v
	rm -f $(TOP_RESULTS)/1_synth.* $(TOP_RESULTS)/2_* $(TOP_RESULTS)/3_*
	$(TOP_FLOW) floorplan

place-top: $(TOP_RESULTS)/3_place.odb
	head -4 $(TOP_BUILD)/reports/ihp-sg13g2/rmh_top/base/3_place_timing.rpt

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/1_2_yosys.v $(TOP_PLACE_SCRIPTS)
	rm -f $(TOP_RESULTS)/1_synth.* $(TOP_RESULTS)/2_* $(TOP_RESULTS)/3_*
	$(TOP_FLOW) place

# CLOCK TREE
cts-top: $(TOP_RESULTS)/4_cts.odb

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_SCRIPTS)/pre_cts.tcl $(TOP_SCRIPTS)/post_cts.tcl
	$(TOP_FLOW) do-cts
	head -4 $(TOP_BUILD)/reports/ihp-sg13g2/rmh_top/base/4_cts_timing.rpt

# ROUTING
grt-top: $(TOP_RESULTS)/5_1_grt.odb

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_SCRIPTS)/pre_global_route.tcl $(TOP_SCRIPTS)/post_global_route.tcl
	rm -f $(TOP_BUILD)/reports/ihp-sg13g2/rmh_top/base/congestion*.rpt
	$(TOP_FLOW) do-5_1_grt
	head -4 $(TOP_BUILD)/reports/ihp-sg13g2/rmh_top/base/5_1_grt_timing.rpt
	grep -A10 'Final congestion report' $(TOP_BUILD)/logs/ihp-sg13g2/rmh_top/base/5_1_grt.log | grep '^Total'

route-top: $(TOP_RESULTS)/5_route.odb

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# FINAL LAYOUT
# The GDS merge takes the partition's own GDS, and the sign-off
# configuration reads both files from the build folder.
final-top: $(TOP_BUILD)/final.gds

$(TOP_BUILD)/final.gds: $(TOP_RESULTS)/5_route.odb $(TOP_PAIR_GDS)
	$(TOP_FLOW) do-finish do-gds
	cp $(TOP_RESULTS)/6_final.def $(TOP_BUILD)/final.def
	$(call gds_final,$(TOP_RESULTS)/6_final.gds,$@)

picture-top:
	QT_QPA_PLATFORM=offscreen TOP_DEF=$(TOP_RESULTS)/3_place.def TOP_PICTURE=$(TOP_PICTURE) \
	  PLATFORM_DIR=$(TOP_KIT) PAIR_VIEWS=$(TOP_PAIR_VIEWS) \
	  openroad -exit -no_splash $(TOP_SCRIPTS)/picture.tcl

picture-final-top: $(TOP_BUILD)/final.gds
	QT_QPA_PLATFORM=offscreen TOP_DEF=$(TOP_RESULTS)/6_final.def TOP_PICTURE=$(ROOT)/runs/rmh_top_final.png \
	  PLATFORM_DIR=$(TOP_KIT) PAIR_VIEWS=$(TOP_PAIR_VIEWS) \
	  openroad -exit -no_splash $(TOP_SCRIPTS)/picture.tcl
