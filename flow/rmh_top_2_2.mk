# RELEASE 2.2 TOP
# A new layout of the 2.0 top's floorplan around four copies of the 2.2
# partition, with clock gates on the top's own enable banks. The
# configuration takes 2.1's.
T22_CONFIG := $(ROOT)/flow/rmh_top_2_2/config.mk
T22_DIR := $(ROOT)/flow/rmh_top_2_2
T22_WORK := $(BUILD)/rmh_top_2_2
T22_RESULTS := $(T22_WORK)/results/ihp-sg13g2/rmh_top/base
T22_REPORTS := $(T22_WORK)/reports/ihp-sg13g2/rmh_top/base
T22_LOGS := $(T22_WORK)/logs/ihp-sg13g2/rmh_top/base
T22_NETLIST := $(T22_WORK)/synth.v
T22_THREADS ?= 8
T22_SDC := $(ROOT)/constraints/release_2_2/rmh_top_func.sdc
T22_SDC_FILES := $(wildcard $(ROOT)/constraints/release_2_2/*.sdc) $(ROOT)/constraints/rmh_environment.sdc

T22_FLOW = cd $(T22_WORK) && $(ORFS) DESIGN_CONFIG=$(T22_CONFIG) WORK_HOME=$(T22_WORK) \
  FLOW_COMMON=$(ROOT)/flow/common RMH_TOP_NETLIST=$(T22_NETLIST) RMH_TOP_SDC=$(T22_SDC) PAIR_VIEWS=$(P22_VIEWS) \
  PAIR_GDS=$(P22_WORK)/final.gds RCX_RULES=$(ECO_RULES) LAYER_PARASITICS_FILE=$(ECO_RC) \
  DONT_USE_CELLS="$(P22_PLATFORM_DONT_USE) $$(tr '\n' ' ' < $(ECO_KIT)/dont_use.txt)" \
  -o $(T22_RESULTS)/1_2_yosys.v -o $(T22_RESULTS)/1_2_yosys.sdc

T22_LATE := $(addprefix $(ROOT)/flow/rmh_top/,post_cts.tcl pre_global_route.tcl post_global_route.tcl) $(T20_DIR)/pre_cts.tcl \
  $(P21_DIR)/post_global_route.tcl $(T22_DIR)/post_global_route.tcl
T22_EARLY := $(T22_CONFIG) $(T21_CONFIG) $(T20_CONFIG) $(filter-out $(T22_LATE),$(wildcard $(T20_DIR)/*.tcl)) \
  $(P22_DIR)/bank_gate_test_pins.tcl \
  $(addprefix $(ROOT)/flow/rmh_top/,edges.tcl fastroute.tcl post_pdn.tcl post_detail_place.tcl) \
  $(filter-out %/handoff_%.tcl,$(wildcard $(ROOT)/flow/common/*.tcl))

.PHONY: synth-top-2-2 place-top-2-2 cts-top-2-2 grt-top-2-2 route-top-2-2 final-top-2-2 picture-top-2-2 top-2-2

$(T22_NETLIST) synth-top-2-2 $(T22_RESULTS)/%.odb $(T22_WORK)/final.gds: THREADS = $(T22_THREADS)

# SYNTHESIS
# The partition is a hard macro, taken from the 2.2 abstract and slow view.
T22_SYNTH_LIBS = $(TOP_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(P22_VIEWS)/$(PAIR_TOP)_slow.lib
T22_SYNTH_LEFS = $(TOP_KIT)/lef/sg13g2_tech.lef $(TOP_KIT)/lef/sg13g2_stdcell.lef $(P22_VIEW_STAMP)

synth-top-2-2: $(T22_NETLIST)

$(T22_WORK)/synth/rmh_top.f: $(R12_SRC)/applied.txt
	mkdir -p $(@D)
	sed -e 's|//.*||' -e '/^ *$$/d' -e 's|^|$(R12_SRC)/|' $(R12_SRC)/rtl/rmh_port_pair.f $(R12_SRC)/rtl/rmh_top.f > $@

$(T22_NETLIST): $(T22_WORK)/synth/rmh_top.f $(T22_SDC_FILES) $(P22_VIEW_STAMP) $(ROOT)/tools/synth.tcl $(ECO_KIT)/dont_use.txt
	rm -rf $(T22_WORK)/synth/stages
	$(call synthesize,rmh_top,$<,$(T22_SDC),$@,$(T22_WORK)/synth/stages,$(T22_SYNTH_LIBS),$(T22_SYNTH_LEFS),rmh_port_pair,,$$(cat $(ECO_KIT)/dont_use.txt),$(P22_CLOCK_GATE)) \
	  > $(T22_WORK)/synth/synth.log 2>&1 || { tail -20 $(T22_WORK)/synth/synth.log; exit 1; }
	grep -E ' cells$$| rmh_port_pair$$' $(T22_WORK)/synth_cells.rpt

# FLOORPLAN AND PLACEMENT
# The flow takes the netlist as its synthesis result. The SDC sources its
# neighbours one folder up, which go along with it.
$(T22_RESULTS)/1_2_yosys.v: $(T22_NETLIST) $(T22_SDC_FILES)
	mkdir -p $(T22_RESULTS)/constraints
	cp $(T22_NETLIST) $@
	cp $(ROOT)/constraints/release_2_2/*.sdc $(T22_RESULTS)/constraints/
	cp $(ROOT)/constraints/rmh_environment.sdc $(T22_RESULTS)/
	echo "source $(T22_RESULTS)/constraints/$(notdir $(T22_SDC))" > $(T22_RESULTS)/1_2_yosys.sdc

place-top-2-2: $(T22_RESULTS)/3_place.odb

$(T22_RESULTS)/3_place.odb: $(T22_RESULTS)/1_2_yosys.v $(T22_EARLY) $(P22_WORK)/final.gds
	rm -f $(T22_RESULTS)/1_synth.* $(T22_RESULTS)/2_* $(T22_RESULTS)/3_*
	$(T22_FLOW) place
	head -4 $(T22_REPORTS)/3_place_timing.rpt

# CLOCK TREE AND ROUTING
cts-top-2-2: $(T22_RESULTS)/4_cts.odb
grt-top-2-2: $(T22_RESULTS)/5_1_grt.odb
route-top-2-2: $(T22_RESULTS)/5_route.odb

$(T22_RESULTS)/4_cts.odb: $(T22_RESULTS)/3_place.odb $(T22_LATE)
	$(T22_FLOW) do-cts
	head -4 $(T22_REPORTS)/4_cts_timing.rpt

$(T22_RESULTS)/5_1_grt.odb: $(T22_RESULTS)/4_cts.odb
	rm -f $(T22_REPORTS)/congestion*.rpt
	$(T22_FLOW) do-5_1_grt
	head -4 $(T22_REPORTS)/5_1_grt_timing.rpt
	grep -A10 'Final congestion report' $(T22_LOGS)/5_1_grt.log | grep '^Total'

$(T22_RESULTS)/5_route.odb: $(T22_RESULTS)/5_1_grt.odb
	$(T22_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# FINAL LAYOUT
final-top-2-2: $(T22_WORK)/final.gds

$(T22_WORK)/final.gds: $(T22_RESULTS)/5_route.odb $(P22_WORK)/final.gds
	$(T22_FLOW) do-finish do-gds
	cp $(T22_RESULTS)/6_final.def $(T22_WORK)/final.def
	tclsh $(ROOT)/eco/check_banned.tcl $(ECO_KIT)/dont_use.txt $(T22_RESULTS)/6_final.v
	$(call gds_final,$(T22_RESULTS)/6_final.gds,$@)

# SPARE-CELL LIST AND PIN ORDER
$(T22_WORK)/spare_cells.csv: $(T22_WORK)/final.gds $(R11_DIR)/spare_list.tcl
	SPARE_DB=$(T22_RESULTS)/6_final.odb SPARE_CSV=$@ \
	  $(PNR_RUN) $(R11_DIR)/spare_list.tcl > $(T22_WORK)/spare_list.log 2>&1 \
	  || { tail -20 $(T22_WORK)/spare_list.log; exit 1; }
	tail -1 $(T22_WORK)/spare_list.log

$(T22_WORK)/pin_order.csv: $(T22_WORK)/final.gds $(ROOT)/flow/common/pin_order.py
	python3 $(ROOT)/flow/common/pin_order.py $(T22_WORK)/final.def $@

top-2-2: $(T22_WORK)/final.gds $(T22_WORK)/spare_cells.csv $(T22_WORK)/pin_order.csv

# PICTURES
picture-top-2-2:
	QT_QPA_PLATFORM=offscreen TOP_DEF=$(firstword $(wildcard $(T22_RESULTS)/6_final.def) $(T22_RESULTS)/3_place.def) \
	  TOP_PICTURE=$(T22_WORK)/picture.png PLATFORM_DIR=$(TOP_KIT) PAIR_VIEWS=$(P22_VIEWS) \
	  openroad -exit -no_splash $(ROOT)/flow/rmh_top/picture.tcl
