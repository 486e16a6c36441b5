# RELEASE 2.1 TOP
# A new layout of the 2.0 top's floorplan at the 2.1 core period, around
# four copies of the 2.1 partition. The configuration takes 2.0's.
T21_CONFIG := $(ROOT)/flow/rmh_top_2_1/config.mk
T21_DIR := $(ROOT)/flow/rmh_top_2_1
T21_WORK := $(BUILD)/rmh_top_2_1
T21_RESULTS := $(T21_WORK)/results/ihp-sg13g2/rmh_top/base
T21_REPORTS := $(T21_WORK)/reports/ihp-sg13g2/rmh_top/base
T21_LOGS := $(T21_WORK)/logs/ihp-sg13g2/rmh_top/base
T21_NETLIST := $(T21_WORK)/synth.v
T21_THREADS ?= 8
T21_SDC := $(ROOT)/constraints/release_2_1/rmh_top_func.sdc
T21_SDC_FILES := $(wildcard $(ROOT)/constraints/release_2_1/*.sdc) $(ROOT)/constraints/rmh_environment.sdc

T21_FLOW = cd $(T21_WORK) && $(ORFS) DESIGN_CONFIG=$(T21_CONFIG) WORK_HOME=$(T21_WORK) \
  FLOW_COMMON=$(ROOT)/flow/common RMH_TOP_NETLIST=$(T21_NETLIST) RMH_TOP_SDC=$(T21_SDC) PAIR_VIEWS=$(P21_VIEWS) \
  PAIR_GDS=$(P21_WORK)/final.gds RCX_RULES=$(ECO_RULES) LAYER_PARASITICS_FILE=$(ECO_RC) \
  DONT_USE_CELLS="$(P21_PLATFORM_DONT_USE) $$(tr '\n' ' ' < $(ECO_KIT)/dont_use.txt)" \
  -o $(T21_RESULTS)/1_2_yosys.v -o $(T21_RESULTS)/1_2_yosys.sdc

T21_LATE := $(addprefix $(ROOT)/flow/rmh_top/,post_cts.tcl pre_global_route.tcl post_global_route.tcl) $(T20_DIR)/pre_cts.tcl \
  $(wildcard $(T21_DIR)/*.tcl) $(P21_DIR)/post_global_route.tcl
T21_EARLY := $(T21_CONFIG) $(T20_CONFIG) $(filter-out $(T21_LATE),$(wildcard $(T20_DIR)/*.tcl)) \
  $(addprefix $(ROOT)/flow/rmh_top/,edges.tcl fastroute.tcl post_pdn.tcl post_detail_place.tcl) \
  $(filter-out %/handoff_%.tcl,$(wildcard $(ROOT)/flow/common/*.tcl))

.PHONY: synth-top-2-1 place-top-2-1 cts-top-2-1 grt-top-2-1 route-top-2-1 final-top-2-1 picture-top-2-1 top-2-1

$(T21_NETLIST) synth-top-2-1 $(T21_RESULTS)/%.odb $(T21_WORK)/final.gds: THREADS = $(T21_THREADS)

# SYNTHESIS
# The partition is a hard macro, taken from the 2.1 abstract and slow view.
T21_SYNTH_LIBS = $(TOP_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(P21_VIEWS)/$(PAIR_TOP)_slow.lib
T21_SYNTH_LEFS = $(TOP_KIT)/lef/sg13g2_tech.lef $(TOP_KIT)/lef/sg13g2_stdcell.lef $(P21_VIEW_STAMP)

synth-top-2-1: $(T21_NETLIST)

$(T21_WORK)/synth/rmh_top.f: $(R12_SRC)/applied.txt
	mkdir -p $(@D)
	sed -e 's|//.*||' -e '/^ *$$/d' -e 's|^|$(R12_SRC)/|' $(R12_SRC)/rtl/rmh_port_pair.f $(R12_SRC)/rtl/rmh_top.f > $@

$(T21_NETLIST): $(T21_WORK)/synth/rmh_top.f $(T21_SDC_FILES) $(P21_VIEW_STAMP) $(ROOT)/tools/synth.tcl $(ECO_KIT)/dont_use.txt
	rm -rf $(T21_WORK)/synth/stages
	$(call synthesize,rmh_top,$<,$(T21_SDC),$@,$(T21_WORK)/synth/stages,$(T21_SYNTH_LIBS),$(T21_SYNTH_LEFS),rmh_port_pair,,$$(cat $(ECO_KIT)/dont_use.txt)) \
	  > $(T21_WORK)/synth/synth.log 2>&1 || { tail -20 $(T21_WORK)/synth/synth.log; exit 1; }
	grep -E ' cells$$| rmh_port_pair$$' $(T21_WORK)/synth_cells.rpt

# FLOORPLAN AND PLACEMENT
# The flow takes the netlist as its synthesis result. The SDC sources its
# neighbours one folder up, which go along with it.
$(T21_RESULTS)/1_2_yosys.v: $(T21_NETLIST) $(T21_SDC_FILES)
	mkdir -p $(T21_RESULTS)/constraints
	cp $(T21_NETLIST) $@
	cp $(ROOT)/constraints/release_2_1/*.sdc $(T21_RESULTS)/constraints/
	cp $(ROOT)/constraints/rmh_environment.sdc $(T21_RESULTS)/
	echo "source $(T21_RESULTS)/constraints/$(notdir $(T21_SDC))" > $(T21_RESULTS)/1_2_yosys.sdc

place-top-2-1: $(T21_RESULTS)/3_place.odb

$(T21_RESULTS)/3_place.odb: $(T21_RESULTS)/1_2_yosys.v $(T21_EARLY) $(P21_WORK)/final.gds
	rm -f $(T21_RESULTS)/1_synth.* $(T21_RESULTS)/2_* $(T21_RESULTS)/3_*
	$(T21_FLOW) place
	head -4 $(T21_REPORTS)/3_place_timing.rpt

# CLOCK TREE AND ROUTING
cts-top-2-1: $(T21_RESULTS)/4_cts.odb
grt-top-2-1: $(T21_RESULTS)/5_1_grt.odb
route-top-2-1: $(T21_RESULTS)/5_route.odb

$(T21_RESULTS)/4_cts.odb: $(T21_RESULTS)/3_place.odb $(T21_LATE)
	$(T21_FLOW) do-cts
	head -4 $(T21_REPORTS)/4_cts_timing.rpt

$(T21_RESULTS)/5_1_grt.odb: $(T21_RESULTS)/4_cts.odb
	rm -f $(T21_REPORTS)/congestion*.rpt
	$(T21_FLOW) do-5_1_grt
	head -4 $(T21_REPORTS)/5_1_grt_timing.rpt
	grep -A10 'Final congestion report' $(T21_LOGS)/5_1_grt.log | grep '^Total'

$(T21_RESULTS)/5_route.odb: $(T21_RESULTS)/5_1_grt.odb
	$(T21_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# FINAL LAYOUT
final-top-2-1: $(T21_WORK)/final.gds

$(T21_WORK)/final.gds: $(T21_RESULTS)/5_route.odb $(P21_WORK)/final.gds
	$(T21_FLOW) do-finish do-gds
	cp $(T21_RESULTS)/6_final.def $(T21_WORK)/final.def
	tclsh $(ROOT)/eco/check_banned.tcl $(ECO_KIT)/dont_use.txt $(T21_RESULTS)/6_final.v
	$(call gds_final,$(T21_RESULTS)/6_final.gds,$@)

# SPARE-CELL LIST AND PIN ORDER
$(T21_WORK)/spare_cells.csv: $(T21_WORK)/final.gds $(R11_DIR)/spare_list.tcl
	SPARE_DB=$(T21_RESULTS)/6_final.odb SPARE_CSV=$@ \
	  $(PNR_RUN) $(R11_DIR)/spare_list.tcl > $(T21_WORK)/spare_list.log 2>&1 \
	  || { tail -20 $(T21_WORK)/spare_list.log; exit 1; }
	tail -1 $(T21_WORK)/spare_list.log

$(T21_WORK)/pin_order.csv: $(T21_WORK)/final.gds $(ROOT)/flow/common/pin_order.py
	python3 $(ROOT)/flow/common/pin_order.py $(T21_WORK)/final.def $@

top-2-1: $(T21_WORK)/final.gds $(T21_WORK)/spare_cells.csv $(T21_WORK)/pin_order.csv

# PICTURES
picture-top-2-1:
	QT_QPA_PLATFORM=offscreen TOP_DEF=$(firstword $(wildcard $(T21_RESULTS)/6_final.def) $(T21_RESULTS)/3_place.def) \
	  TOP_PICTURE=$(T21_WORK)/picture.png PLATFORM_DIR=$(TOP_KIT) PAIR_VIEWS=$(P21_VIEWS) \
	  openroad -exit -no_splash $(ROOT)/flow/rmh_top/picture.tcl
