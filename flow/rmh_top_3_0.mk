# RELEASE 3.0 TOP
# A new die around four copies of the 3.0 partition, with the centre column
# sized again for the top's own cells. The configuration takes 2.2's, and
# the constraints are 2.2's but for the top's scan_en.
T30_CONFIG := $(ROOT)/flow/rmh_top_3_0/config.mk
T30_DIR := $(ROOT)/flow/rmh_top_3_0
T30_WORK := $(BUILD)/rmh_top_3_0
T30_RESULTS := $(T30_WORK)/results/ihp-sg13g2/rmh_top/base
T30_REPORTS := $(T30_WORK)/reports/ihp-sg13g2/rmh_top/base
T30_LOGS := $(T30_WORK)/logs/ihp-sg13g2/rmh_top/base
T30_NETLIST := $(T30_WORK)/synth.v
T30_THREADS ?= 8
T30_SDC := $(ROOT)/constraints/release_3_0/rmh_top_func.sdc
T30_SDC_FILES := $(wildcard $(ROOT)/constraints/release_3_0/*.sdc) $(ROOT)/constraints/rmh_environment.sdc

T30_FLOW = cd $(T30_WORK) && $(ORFS) DESIGN_CONFIG=$(T30_CONFIG) WORK_HOME=$(T30_WORK) \
  FLOW_COMMON=$(ROOT)/flow/common RMH_TOP_NETLIST=$(T30_NETLIST) RMH_TOP_SDC=$(T30_SDC) PAIR_VIEWS=$(P30_VIEWS) \
  PAIR_GDS=$(P30_WORK)/final.gds RCX_RULES=$(ECO_RULES) LAYER_PARASITICS_FILE=$(ECO_RC) \
  DONT_USE_CELLS="$(P30_PLATFORM_DONT_USE) $$(tr '\n' ' ' < $(ECO_KIT)/dont_use.txt)" \
  -o $(T30_RESULTS)/1_2_yosys.v -o $(T30_RESULTS)/1_2_yosys.sdc

T30_LATE := $(addprefix $(ROOT)/flow/rmh_top/,post_cts.tcl pre_global_route.tcl post_global_route.tcl) $(T20_DIR)/pre_cts.tcl \
  $(P21_DIR)/post_global_route.tcl $(T22_DIR)/post_global_route.tcl
T30_EARLY := $(T30_CONFIG) $(T22_CONFIG) $(T21_CONFIG) $(T20_CONFIG) $(wildcard $(T30_DIR)/*.tcl) $(filter-out $(T30_LATE),$(wildcard $(T20_DIR)/*.tcl)) \
  $(P22_DIR)/bank_gate_test_pins.tcl \
  $(addprefix $(ROOT)/flow/rmh_top/,edges.tcl fastroute.tcl post_pdn.tcl post_detail_place.tcl) \
  $(filter-out %/handoff_%.tcl,$(wildcard $(ROOT)/flow/common/*.tcl))

.PHONY: synth-top-3-0 place-top-3-0 cts-top-3-0 grt-top-3-0 route-top-3-0 final-top-3-0 picture-top-3-0 top-3-0

$(T30_NETLIST) synth-top-3-0 $(T30_RESULTS)/%.odb $(T30_WORK)/final.gds: THREADS = $(T30_THREADS)

# SYNTHESIS
# The partition is a hard macro, taken from the 3.0 abstract and slow view.
# Gating passed over the configuration and sequencer banks in 2.2, because
# their enables read registers reset from rst_core_n, whose delay bound
# counts as untimed for gating. Synthesis times that port on clk_core, and
# the statistics counters, which load on almost every edge, stay ungated.
T30_TIMED_RESETS := rst_core_n clk_core
T30_UNGATED := u_statistics.*
T30_SYNTH_LIBS = $(TOP_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(P30_VIEWS)/$(PAIR_TOP)_slow.lib
T30_SYNTH_LEFS = $(TOP_KIT)/lef/sg13g2_tech.lef $(TOP_KIT)/lef/sg13g2_stdcell.lef $(P30_VIEW_STAMP)

synth-top-3-0: $(T30_NETLIST)

$(T30_WORK)/synth/rmh_top.f: $(R12_SRC)/applied.txt
	mkdir -p $(@D)
	sed -e 's|//.*||' -e '/^ *$$/d' -e 's|^|$(R12_SRC)/|' $(R12_SRC)/rtl/rmh_port_pair.f $(R12_SRC)/rtl/rmh_top.f > $@

$(T30_NETLIST): $(T30_WORK)/synth/rmh_top.f $(T30_SDC_FILES) $(P30_VIEW_STAMP) $(ROOT)/tools/synth.tcl $(ECO_KIT)/dont_use.txt
	rm -rf $(T30_WORK)/synth/stages
	$(call synthesize,rmh_top,$<,$(T30_SDC),$@,$(T30_WORK)/synth/stages,$(T30_SYNTH_LIBS),$(T30_SYNTH_LEFS),rmh_port_pair,,$$(cat $(ECO_KIT)/dont_use.txt),$(P30_CLOCK_GATE),$(T30_TIMED_RESETS),$(T30_UNGATED)) \
	  > $(T30_WORK)/synth/synth.log 2>&1 || { tail -20 $(T30_WORK)/synth/synth.log; exit 1; }
	grep -E ' cells$$| rmh_port_pair$$' $(T30_WORK)/synth_cells.rpt

# FLOORPLAN AND PLACEMENT
# The flow takes the netlist as its synthesis result. The SDC sources its
# neighbours one folder up, which go along with it.
$(T30_RESULTS)/1_2_yosys.v: $(T30_NETLIST) $(T30_SDC_FILES)
	mkdir -p $(T30_RESULTS)/constraints
	cp $(T30_NETLIST) $@
	cp $(ROOT)/constraints/release_3_0/*.sdc $(T30_RESULTS)/constraints/
	cp $(ROOT)/constraints/rmh_environment.sdc $(T30_RESULTS)/
	echo "source $(T30_RESULTS)/constraints/$(notdir $(T30_SDC))" > $(T30_RESULTS)/1_2_yosys.sdc

place-top-3-0: $(T30_RESULTS)/3_place.odb

$(T30_RESULTS)/3_place.odb: $(T30_RESULTS)/1_2_yosys.v $(T30_EARLY) $(P30_WORK)/final.gds
	rm -f $(T30_RESULTS)/1_synth.* $(T30_RESULTS)/2_* $(T30_RESULTS)/3_*
	$(T30_FLOW) place
	head -4 $(T30_REPORTS)/3_place_timing.rpt

# CLOCK TREE AND ROUTING
cts-top-3-0: $(T30_RESULTS)/4_cts.odb
grt-top-3-0: $(T30_RESULTS)/5_1_grt.odb
route-top-3-0: $(T30_RESULTS)/5_route.odb

$(T30_RESULTS)/4_cts.odb: $(T30_RESULTS)/3_place.odb $(T30_LATE)
	$(T30_FLOW) do-cts
	head -4 $(T30_REPORTS)/4_cts_timing.rpt

$(T30_RESULTS)/5_1_grt.odb: $(T30_RESULTS)/4_cts.odb
	rm -f $(T30_REPORTS)/congestion*.rpt
	$(T30_FLOW) do-5_1_grt
	head -4 $(T30_REPORTS)/5_1_grt_timing.rpt
	grep -A10 'Final congestion report' $(T30_LOGS)/5_1_grt.log | grep '^Total'

$(T30_RESULTS)/5_route.odb: $(T30_RESULTS)/5_1_grt.odb
	$(T30_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# FINAL LAYOUT
final-top-3-0: $(T30_WORK)/final.gds

$(T30_WORK)/final.gds: $(T30_RESULTS)/5_route.odb $(P30_WORK)/final.gds
	$(T30_FLOW) do-finish do-gds
	cp $(T30_RESULTS)/6_final.def $(T30_WORK)/final.def
	tclsh $(ROOT)/eco/check_banned.tcl $(ECO_KIT)/dont_use.txt $(T30_RESULTS)/6_final.v
	$(call gds_final,$(T30_RESULTS)/6_final.gds,$@)

# SPARE-CELL LIST AND PIN ORDER
$(T30_WORK)/spare_cells.csv: $(T30_WORK)/final.gds $(R11_DIR)/spare_list.tcl
	SPARE_DB=$(T30_RESULTS)/6_final.odb SPARE_CSV=$@ \
	  $(PNR_RUN) $(R11_DIR)/spare_list.tcl > $(T30_WORK)/spare_list.log 2>&1 \
	  || { tail -20 $(T30_WORK)/spare_list.log; exit 1; }
	tail -1 $(T30_WORK)/spare_list.log

$(T30_WORK)/pin_order.csv: $(T30_WORK)/final.gds $(ROOT)/flow/common/pin_order.py
	python3 $(ROOT)/flow/common/pin_order.py $(T30_WORK)/final.def $@

top-3-0: $(T30_WORK)/final.gds $(T30_WORK)/spare_cells.csv $(T30_WORK)/pin_order.csv

# PICTURES
picture-top-3-0:
	QT_QPA_PLATFORM=offscreen TOP_DEF=$(firstword $(wildcard $(T30_RESULTS)/6_final.def) $(T30_RESULTS)/3_place.def) \
	  TOP_PICTURE=$(T30_WORK)/picture.png PLATFORM_DIR=$(TOP_KIT) PAIR_VIEWS=$(P30_VIEWS) \
	  openroad -exit -no_splash $(ROOT)/flow/rmh_top/picture.tcl
