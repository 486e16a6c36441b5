# RELEASE 3.0 PARTITION
# Release 2.2's partition on a new outline, sized at 52% starting
# utilization for its gated netlist. The configuration takes 2.2's, and the
# constraints are 2.2's.
P30_CONFIG := $(ROOT)/flow/rmh_port_pair_3_0/config.mk
P30_DIR := $(ROOT)/flow/rmh_port_pair_3_0
P30_WORK := $(BUILD)/rmh_port_pair_3_0
P30_RESULTS := $(P30_WORK)/results/ihp-sg13g2/$(PAIR_TOP)/base
P30_REPORTS := $(P30_WORK)/reports/ihp-sg13g2/$(PAIR_TOP)/base
P30_LOGS := $(P30_WORK)/logs/ihp-sg13g2/$(PAIR_TOP)/base
P30_VIEWS := $(P30_WORK)/views
P30_NETLIST := $(P30_WORK)/synth.v
P30_THREADS ?= 8
P30_SDC := $(ROOT)/constraints/release_2_2/$(PAIR_TOP)_func.sdc
P30_SDC_FILES := $(wildcard $(ROOT)/constraints/release_2_2/*.sdc) $(addprefix $(ROOT)/constraints/,rmh_environment.sdc $(PAIR_TOP)_shift.sdc)

P30_PLATFORM_DONT_USE := $(P21_PLATFORM_DONT_USE)
P30_CLOCK_GATE := sg13g2_slgcp_1
P30_FLOW = cd $(P30_WORK) && $(ORFS) DESIGN_CONFIG=$(P30_CONFIG) WORK_HOME=$(P30_WORK) \
  SDC_FILE=$(abspath $(P30_SDC)) RCX_RULES=$(ECO_RULES) LAYER_PARASITICS_FILE=$(ECO_RC) \
  DONT_USE_CELLS="$(P30_PLATFORM_DONT_USE) $$(tr '\n' ' ' < $(ECO_KIT)/dont_use.txt)"

P30_LATE := $(addprefix $(P20_DIR)/,post_cts.tcl pre_global_route.tcl) $(P22_DIR)/post_cts.tcl \
  $(addprefix $(ROOT)/flow/rmh_port_pair/,pre_cts.tcl pre_global_route.tcl post_global_route.tcl)
P30_EARLY := $(P30_CONFIG) $(P22_CONFIG) $(P21_CONFIG) $(P20_CONFIG) $(wildcard $(P30_DIR)/*.tcl) \
  $(filter-out $(P30_LATE),$(wildcard $(P22_DIR)/*.tcl)) \
  $(wildcard $(P21_DIR)/*.tcl) $(filter-out $(P30_LATE),$(wildcard $(P20_DIR)/*.tcl)) \
  $(addprefix $(ROOT)/flow/rmh_port_pair/,tracks.tcl post_floorplan.tcl post_detail_place.tcl fastroute.tcl) \
  $(filter-out %/handoff_%.tcl,$(wildcard $(ROOT)/flow/common/*.tcl))

.PHONY: synth-pair-3-0 floorplan-pair-3-0 place-pair-3-0 cts-pair-3-0 grt-pair-3-0 route-pair-3-0 final-pair-3-0 \
  check-floorplan-pair-3-0 equiv-pair-3-0 picture-pair-3-0 pair-3-0 views-pair-3-0

$(P30_NETLIST) synth-pair-3-0 $(P30_RESULTS)/%.odb $(P30_WORK)/final.gds: THREADS = $(P30_THREADS)

# SYNTHESIS
synth-pair-3-0: $(P30_NETLIST)

$(P30_WORK)/synth/rmh_port_pair.f: $(R12_SRC)/applied.txt
	mkdir -p $(@D)
	sed -e 's|//.*||' -e '/^ *$$/d' -e 's|^|$(R12_SRC)/|' $(R12_SRC)/rtl/rmh_port_pair.f > $@

$(P30_NETLIST): $(P30_WORK)/synth/rmh_port_pair.f $(P30_SDC_FILES) $(ROOT)/tools/synth.tcl $(ECO_KIT)/dont_use.txt
	rm -rf $(P30_WORK)/synth/stages
	$(call synthesize,$(PAIR_TOP),$<,$(P30_SDC),$@,$(P30_WORK)/synth/stages,$(PAIR_SLOW_LIBS),$(PAIR_LEFS),$(SRAM_NAME),$(PAIR_PARAMETERS),$$(cat $(ECO_KIT)/dont_use.txt),$(P30_CLOCK_GATE)) \
	  > $(P30_WORK)/synth/synth.log 2>&1 || { tail -20 $(P30_WORK)/synth/synth.log; exit 1; }
	$(call synthesis_summary,$(P30_WORK)/synth/synth.log)

# FLOORPLAN AND PLACEMENT
floorplan-pair-3-0: $(P30_RESULTS)/2_floorplan.odb
place-pair-3-0: $(P30_RESULTS)/3_place.odb

$(P30_RESULTS)/1_2_yosys.v: $(P30_NETLIST)
	mkdir -p $(P30_RESULTS)
	cp $< $@
	echo "source $(abspath $(P30_SDC))" > $(P30_RESULTS)/1_2_yosys.sdc

$(P30_RESULTS)/2_floorplan.odb: $(P30_RESULTS)/1_2_yosys.v $(P30_EARLY)
	$(P30_FLOW) do-1_synth do-floorplan

$(P30_RESULTS)/3_place.odb: $(P30_RESULTS)/2_floorplan.odb
	$(P30_FLOW) do-place
	cp $(P30_RESULTS)/3_place.def $(P30_WORK)/place.def
	head -4 $(P30_REPORTS)/3_place_timing.rpt

# CLOCK TREE AND ROUTING
cts-pair-3-0: $(P30_RESULTS)/4_cts.odb
grt-pair-3-0: $(P30_RESULTS)/5_1_grt.odb
route-pair-3-0: $(P30_RESULTS)/5_route.odb

$(P30_RESULTS)/4_cts.odb: $(P30_RESULTS)/3_place.odb $(P30_LATE)
	$(P30_FLOW) do-cts

$(P30_RESULTS)/5_1_grt.odb: $(P30_RESULTS)/4_cts.odb
	rm -f $(P30_REPORTS)/congestion*.rpt
	$(P30_FLOW) do-5_1_grt
	head -4 $(P30_REPORTS)/5_1_grt_timing.rpt
	grep -A10 'Final congestion report' $(P30_LOGS)/5_1_grt.log | grep '^Total'

$(P30_RESULTS)/5_route.odb: $(P30_RESULTS)/5_1_grt.odb
	$(P30_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# FINAL LAYOUT
final-pair-3-0: $(P30_WORK)/final.gds

$(P30_WORK)/final.gds: $(P30_RESULTS)/5_route.odb
	$(P30_FLOW) do-finish do-gds
	cp $(P30_RESULTS)/6_final.def $(P30_WORK)/final.def
	tclsh $(ROOT)/eco/check_banned.tcl $(ECO_KIT)/dont_use.txt $(P30_RESULTS)/6_final.v
	$(call gds_final,$(P30_RESULTS)/6_final.gds,$@)

# PICTURE OF THE PLACEMENT
picture-pair-3-0: $(P30_RESULTS)/3_place.odb
	PICTURE_DEF=$(P30_RESULTS)/3_place.def PICTURE_LEFS="$(PAIR_LEFS)" \
	  PICTURE_PNG=$(P30_REPORTS)/3_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit $(ROOT)/flow/common/picture.tcl

# HAND-OFF VIEWS
# One session a corner, from SDCs without their driving cells, as for 1.x.
# The 2.2 constraints source their neighbours one folder up.
P30_VIEW_STAMP := $(P30_VIEWS)/$(PAIR_TOP).lef

views-pair-3-0: $(P30_VIEW_STAMP)

$(P30_VIEW_STAMP): $(P30_WORK)/final.gds $(PAIR_VIEW_SCRIPTS) $(P30_SDC_FILES)
	mkdir -p $(P30_VIEWS)/sdc/release_2_2
	for file in $(P30_SDC_FILES); do \
	  folder=$(P30_VIEWS)/sdc; [ $$(basename $$(dirname $$file)) = release_2_2 ] && folder=$$folder/release_2_2; \
	  grep -v set_driving_cell $$file > $$folder/$$(basename $$file); \
	done
	cp $(P30_RESULTS)/6_final.v $(P30_VIEWS)/$(PAIR_TOP).v
	cp $(P30_RESULTS)/6_final.spef $(P30_VIEWS)/$(PAIR_TOP).spef
	sha1sum $(P30_RESULTS)/6_final.odb > $(P30_VIEWS)/source.sha1
	for corner in fast typ slow; do \
	  libs="$(PAIR_VIEW_LIBS_fast)"; \
	  [ $$corner = typ ] && libs="$(PAIR_VIEW_LIBS_typ)"; \
	  [ $$corner = slow ] && libs="$(PAIR_VIEW_LIBS_slow)"; \
	  FREE_TEST_PINS=1 VIEW_CORNER=$$corner VIEW_LIBS="$$libs" VIEW_DIR=$(P30_VIEWS) VIEW_DB=$(P30_RESULTS)/6_final.odb \
	    VIEW_SDC=$(P30_VIEWS)/sdc/release_2_2/$(notdir $(P30_SDC)) VIEW_SPEF=$(P30_VIEWS)/$(PAIR_TOP).spef \
	    $(PNR_RUN) $(PAIR_VIEW_SCRIPTS) > $(P30_VIEWS)/final_views_$$corner.log 2>&1 \
	    || { tail -20 $(P30_VIEWS)/final_views_$$corner.log; exit 1; }; \
	done
	grep -c "pin(\"" $(P30_VIEWS)/$(PAIR_TOP)_slow.lib

# SPARE-CELL LIST AND PIN ORDER
$(P30_WORK)/spare_cells.csv: $(P30_WORK)/final.gds $(R11_DIR)/spare_list.tcl
	SPARE_DB=$(P30_RESULTS)/6_final.odb SPARE_CSV=$@ \
	  $(PNR_RUN) $(R11_DIR)/spare_list.tcl > $(P30_WORK)/spare_list.log 2>&1 \
	  || { tail -20 $(P30_WORK)/spare_list.log; exit 1; }
	tail -1 $(P30_WORK)/spare_list.log

$(P30_WORK)/pin_order.csv: $(P30_WORK)/final.gds $(ROOT)/flow/common/pin_order.py
	python3 $(ROOT)/flow/common/pin_order.py $(P30_WORK)/final.def $@

pair-3-0: $(P30_VIEW_STAMP) $(P30_WORK)/spare_cells.csv $(P30_WORK)/pin_order.csv

# EQUIVALENCE
# The placed netlist against the 1.2 copy's RTL, with scan held in
# functional mode, so the bank gates' test pins are at 0
equiv-pair-3-0: $(P30_RESULTS)/3_place.odb
	EQ_TOP=$(PAIR_TOP) EQ_FILELIST=$(P30_WORK)/synth/rmh_port_pair.f EQ_NETLIST=$(P30_RESULTS)/3_place.v \
	  EQ_STAGES=$(P30_WORK)/synth/stages EQ_LIBS="$(PAIR_SLOW_LIBS)" EQ_BLACKBOXES=$(SRAM_NAME) \
	  EQ_CLOCKS=clk_core EQ_CONSTANTS="scan_en=0" EQ_REMOVE_PORTS=scan_out \
	  EQ_PARAMETERS="$(subst $() ,=,$(PAIR_PARAMETERS))" EQ_WORK=$(P30_WORK)/equivalence \
	  EQ_THREADS=$(THREADS) $(EQUIVALENCE)
