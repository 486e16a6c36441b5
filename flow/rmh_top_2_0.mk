# RELEASE 2.0 TOP
# A new layout of the 1.2 copy's top around four copies of the 2.0
# partition, with the kit update from the start as at the partition.
T20_CONFIG := $(ROOT)/flow/rmh_top_2_0/config.mk
T20_DIR := $(ROOT)/flow/rmh_top_2_0
T20_WORK := $(BUILD)/rmh_top_2_0
T20_RESULTS := $(T20_WORK)/results/ihp-sg13g2/rmh_top/base
T20_REPORTS := $(T20_WORK)/reports/ihp-sg13g2/rmh_top/base
T20_LOGS := $(T20_WORK)/logs/ihp-sg13g2/rmh_top/base
T20_NETLIST := $(T20_WORK)/synth.v
T20_THREADS ?= 8

T20_FLOW = cd $(T20_WORK) && $(ORFS) DESIGN_CONFIG=$(T20_CONFIG) WORK_HOME=$(T20_WORK) \
  FLOW_COMMON=$(ROOT)/flow/common RMH_TOP_NETLIST=$(T20_NETLIST) RMH_TOP_SDC=$(TOP_SDC) PAIR_VIEWS=$(P20_VIEWS) \
  PAIR_GDS=$(P20_WORK)/final.gds RCX_RULES=$(ECO_RULES) LAYER_PARASITICS_FILE=$(ECO_RC) \
  DONT_USE_CELLS="$(P20_PLATFORM_DONT_USE) $$(tr '\n' ' ' < $(ECO_KIT)/dont_use.txt)" \
  -o $(T20_RESULTS)/1_2_yosys.v -o $(T20_RESULTS)/1_2_yosys.sdc

T20_LATE := $(addprefix $(ROOT)/flow/rmh_top/,post_cts.tcl pre_global_route.tcl post_global_route.tcl) $(T20_DIR)/pre_cts.tcl
T20_EARLY := $(T20_CONFIG) $(filter-out $(T20_LATE),$(wildcard $(T20_DIR)/*.tcl)) \
  $(addprefix $(ROOT)/flow/rmh_top/,edges.tcl fastroute.tcl post_pdn.tcl post_detail_place.tcl) \
  $(filter-out %/handoff_%.tcl,$(wildcard $(ROOT)/flow/common/*.tcl))

.PHONY: synth-top-2-0 place-top-2-0 cts-top-2-0 grt-top-2-0 route-top-2-0 final-top-2-0 picture-top-2-0 top-2-0

$(T20_NETLIST) synth-top-2-0 $(T20_RESULTS)/%.odb $(T20_WORK)/final.gds: THREADS = $(T20_THREADS)

# SYNTHESIS
# The partition is a hard macro, taken from the 2.0 abstract and slow view.
T20_SYNTH_LIBS = $(TOP_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(P20_VIEWS)/$(PAIR_TOP)_slow.lib
T20_SYNTH_LEFS = $(TOP_KIT)/lef/sg13g2_tech.lef $(TOP_KIT)/lef/sg13g2_stdcell.lef $(P20_VIEW_STAMP)

synth-top-2-0: $(T20_NETLIST)

$(T20_WORK)/synth/rmh_top.f: $(R12_SRC)/applied.txt
	mkdir -p $(@D)
	sed -e 's|//.*||' -e '/^ *$$/d' -e 's|^|$(R12_SRC)/|' $(R12_SRC)/rtl/rmh_port_pair.f $(R12_SRC)/rtl/rmh_top.f > $@

$(T20_NETLIST): $(T20_WORK)/synth/rmh_top.f $(TOP_SDC) $(P20_VIEW_STAMP) $(ROOT)/tools/synth.tcl $(ECO_KIT)/dont_use.txt
	rm -rf $(T20_WORK)/synth/stages
	$(call synthesize,rmh_top,$<,$(TOP_SDC),$@,$(T20_WORK)/synth/stages,$(T20_SYNTH_LIBS),$(T20_SYNTH_LEFS),rmh_port_pair,,$$(cat $(ECO_KIT)/dont_use.txt)) \
	  > $(T20_WORK)/synth/synth.log 2>&1 || { tail -20 $(T20_WORK)/synth/synth.log; exit 1; }
	grep -E ' cells$$| rmh_port_pair$$' $(T20_WORK)/synth_cells.rpt

# FLOORPLAN AND PLACEMENT
# The flow takes the netlist as its synthesis result. The SDC sources its
# neighbours, which go along with it.
$(T20_RESULTS)/1_2_yosys.v: $(T20_NETLIST) $(wildcard $(dir $(TOP_SDC))*.sdc)
	mkdir -p $(T20_RESULTS)
	cp $(T20_NETLIST) $@
	cp $(dir $(TOP_SDC))*.sdc $(T20_RESULTS)/
	cp $(TOP_SDC) $(T20_RESULTS)/1_2_yosys.sdc

place-top-2-0: $(T20_RESULTS)/3_place.odb

$(T20_RESULTS)/3_place.odb: $(T20_RESULTS)/1_2_yosys.v $(T20_EARLY) $(P20_WORK)/final.gds
	rm -f $(T20_RESULTS)/1_synth.* $(T20_RESULTS)/2_* $(T20_RESULTS)/3_*
	$(T20_FLOW) place
	head -4 $(T20_REPORTS)/3_place_timing.rpt

# CLOCK TREE AND ROUTING
cts-top-2-0: $(T20_RESULTS)/4_cts.odb
grt-top-2-0: $(T20_RESULTS)/5_1_grt.odb
route-top-2-0: $(T20_RESULTS)/5_route.odb

$(T20_RESULTS)/4_cts.odb: $(T20_RESULTS)/3_place.odb $(T20_LATE)
	$(T20_FLOW) do-cts
	head -4 $(T20_REPORTS)/4_cts_timing.rpt

$(T20_RESULTS)/5_1_grt.odb: $(T20_RESULTS)/4_cts.odb
	rm -f $(T20_REPORTS)/congestion*.rpt
	$(T20_FLOW) do-5_1_grt
	head -4 $(T20_REPORTS)/5_1_grt_timing.rpt
	grep -A10 'Final congestion report' $(T20_LOGS)/5_1_grt.log | grep '^Total'

$(T20_RESULTS)/5_route.odb: $(T20_RESULTS)/5_1_grt.odb
	$(T20_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# FINAL LAYOUT
final-top-2-0: $(T20_WORK)/final.gds

$(T20_WORK)/final.gds: $(T20_RESULTS)/5_route.odb $(P20_WORK)/final.gds
	$(T20_FLOW) do-finish do-gds
	cp $(T20_RESULTS)/6_final.def $(T20_WORK)/final.def
	tclsh $(ROOT)/eco/check_banned.tcl $(ECO_KIT)/dont_use.txt $(T20_RESULTS)/6_final.v
	$(call gds_final,$(T20_RESULTS)/6_final.gds,$@)

# SPARE-CELL LIST AND PIN ORDER
$(T20_WORK)/spare_cells.csv: $(T20_WORK)/final.gds $(R11_DIR)/spare_list.tcl
	SPARE_DB=$(T20_RESULTS)/6_final.odb SPARE_CSV=$@ \
	  $(PNR_RUN) $(R11_DIR)/spare_list.tcl > $(T20_WORK)/spare_list.log 2>&1 \
	  || { tail -20 $(T20_WORK)/spare_list.log; exit 1; }
	tail -1 $(T20_WORK)/spare_list.log

$(T20_WORK)/pin_order.csv: $(T20_WORK)/final.gds $(ROOT)/flow/common/pin_order.py
	python3 $(ROOT)/flow/common/pin_order.py $(T20_WORK)/final.def $@

top-2-0: $(T20_WORK)/final.gds $(T20_WORK)/spare_cells.csv $(T20_WORK)/pin_order.csv

# PICTURES
picture-top-2-0:
	QT_QPA_PLATFORM=offscreen TOP_DEF=$(firstword $(wildcard $(T20_RESULTS)/6_final.def) $(T20_RESULTS)/3_place.def) \
	  TOP_PICTURE=$(T20_WORK)/picture.png PLATFORM_DIR=$(TOP_KIT) PAIR_VIEWS=$(P20_VIEWS) \
	  openroad -exit -no_splash $(ROOT)/flow/rmh_top/picture.tcl
