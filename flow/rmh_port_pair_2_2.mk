# RELEASE 2.2 PARTITION
# Release 2.1's partition with clock gates on its enable banks and the delay
# chains below the unit gates, on 2.0's floorplan. The configuration takes
# 2.1's.
P22_CONFIG := $(ROOT)/flow/rmh_port_pair_2_2/config.mk
P22_DIR := $(ROOT)/flow/rmh_port_pair_2_2
P22_WORK := $(BUILD)/rmh_port_pair_2_2
P22_RESULTS := $(P22_WORK)/results/ihp-sg13g2/$(PAIR_TOP)/base
P22_REPORTS := $(P22_WORK)/reports/ihp-sg13g2/$(PAIR_TOP)/base
P22_LOGS := $(P22_WORK)/logs/ihp-sg13g2/$(PAIR_TOP)/base
P22_VIEWS := $(P22_WORK)/views
P22_NETLIST := $(P22_WORK)/synth.v
P22_THREADS ?= 8
P22_SDC := $(ROOT)/constraints/release_2_2/$(PAIR_TOP)_func.sdc
P22_SDC_FILES := $(wildcard $(ROOT)/constraints/release_2_2/*.sdc) $(addprefix $(ROOT)/constraints/,rmh_environment.sdc $(PAIR_TOP)_shift.sdc)

P22_PLATFORM_DONT_USE := $(P21_PLATFORM_DONT_USE)
P22_CLOCK_GATE := sg13g2_slgcp_1
P22_FLOW = cd $(P22_WORK) && $(ORFS) DESIGN_CONFIG=$(P22_CONFIG) WORK_HOME=$(P22_WORK) \
  SDC_FILE=$(abspath $(P22_SDC)) RCX_RULES=$(ECO_RULES) LAYER_PARASITICS_FILE=$(ECO_RC) \
  DONT_USE_CELLS="$(P22_PLATFORM_DONT_USE) $$(tr '\n' ' ' < $(ECO_KIT)/dont_use.txt)"

P22_LATE := $(addprefix $(P20_DIR)/,post_cts.tcl pre_global_route.tcl) $(P22_DIR)/post_cts.tcl \
  $(addprefix $(ROOT)/flow/rmh_port_pair/,pre_cts.tcl pre_global_route.tcl post_global_route.tcl)
P22_EARLY := $(P22_CONFIG) $(P21_CONFIG) $(P20_CONFIG) $(filter-out $(P22_LATE),$(wildcard $(P22_DIR)/*.tcl)) \
  $(wildcard $(P21_DIR)/*.tcl) $(filter-out $(P22_LATE),$(wildcard $(P20_DIR)/*.tcl)) \
  $(addprefix $(ROOT)/flow/rmh_port_pair/,tracks.tcl post_floorplan.tcl post_detail_place.tcl fastroute.tcl) \
  $(filter-out %/handoff_%.tcl,$(wildcard $(ROOT)/flow/common/*.tcl))

.PHONY: synth-pair-2-2 floorplan-pair-2-2 place-pair-2-2 cts-pair-2-2 grt-pair-2-2 route-pair-2-2 final-pair-2-2 \
  check-floorplan-pair-2-2 equiv-pair-2-2 picture-pair-2-2 pair-2-2 views-pair-2-2

$(P22_NETLIST) synth-pair-2-2 $(P22_RESULTS)/%.odb $(P22_WORK)/final.gds: THREADS = $(P22_THREADS)

# SYNTHESIS
synth-pair-2-2: $(P22_NETLIST)

$(P22_WORK)/synth/rmh_port_pair.f: $(R12_SRC)/applied.txt
	mkdir -p $(@D)
	sed -e 's|//.*||' -e '/^ *$$/d' -e 's|^|$(R12_SRC)/|' $(R12_SRC)/rtl/rmh_port_pair.f > $@

$(P22_NETLIST): $(P22_WORK)/synth/rmh_port_pair.f $(P22_SDC_FILES) $(ROOT)/tools/synth.tcl $(ECO_KIT)/dont_use.txt
	rm -rf $(P22_WORK)/synth/stages
	$(call synthesize,$(PAIR_TOP),$<,$(P22_SDC),$@,$(P22_WORK)/synth/stages,$(PAIR_SLOW_LIBS),$(PAIR_LEFS),$(SRAM_NAME),$(PAIR_PARAMETERS),$$(cat $(ECO_KIT)/dont_use.txt),$(P22_CLOCK_GATE)) \
	  > $(P22_WORK)/synth/synth.log 2>&1 || { tail -20 $(P22_WORK)/synth/synth.log; exit 1; }
	$(call synthesis_summary,$(P22_WORK)/synth/synth.log)

# FLOORPLAN AND PLACEMENT
floorplan-pair-2-2: $(P22_RESULTS)/2_floorplan.odb
place-pair-2-2: $(P22_RESULTS)/3_place.odb

$(P22_RESULTS)/1_2_yosys.v: $(P22_NETLIST)
	mkdir -p $(P22_RESULTS)
	cp $< $@
	echo "source $(abspath $(P22_SDC))" > $(P22_RESULTS)/1_2_yosys.sdc

$(P22_RESULTS)/2_floorplan.odb: $(P22_RESULTS)/1_2_yosys.v $(P22_EARLY)
	$(P22_FLOW) do-1_synth do-floorplan

$(P22_RESULTS)/3_place.odb: $(P22_RESULTS)/2_floorplan.odb
	$(P22_FLOW) do-place
	cp $(P22_RESULTS)/3_place.def $(P22_WORK)/place.def
	head -4 $(P22_REPORTS)/3_place_timing.rpt

# CLOCK TREE AND ROUTING
cts-pair-2-2: $(P22_RESULTS)/4_cts.odb
grt-pair-2-2: $(P22_RESULTS)/5_1_grt.odb
route-pair-2-2: $(P22_RESULTS)/5_route.odb

$(P22_RESULTS)/4_cts.odb: $(P22_RESULTS)/3_place.odb $(P22_LATE)
	$(P22_FLOW) do-cts

$(P22_RESULTS)/5_1_grt.odb: $(P22_RESULTS)/4_cts.odb
	rm -f $(P22_REPORTS)/congestion*.rpt
	$(P22_FLOW) do-5_1_grt
	head -4 $(P22_REPORTS)/5_1_grt_timing.rpt
	grep -A10 'Final congestion report' $(P22_LOGS)/5_1_grt.log | grep '^Total'

$(P22_RESULTS)/5_route.odb: $(P22_RESULTS)/5_1_grt.odb
	$(P22_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# FINAL LAYOUT
final-pair-2-2: $(P22_WORK)/final.gds

$(P22_WORK)/final.gds: $(P22_RESULTS)/5_route.odb
	$(P22_FLOW) do-finish do-gds
	cp $(P22_RESULTS)/6_final.def $(P22_WORK)/final.def
	tclsh $(ROOT)/eco/check_banned.tcl $(ECO_KIT)/dont_use.txt $(P22_RESULTS)/6_final.v
	$(call gds_final,$(P22_RESULTS)/6_final.gds,$@)

# PICTURE OF THE PLACEMENT
picture-pair-2-2: $(P22_RESULTS)/3_place.odb
	PICTURE_DEF=$(P22_RESULTS)/3_place.def PICTURE_LEFS="$(PAIR_LEFS)" \
	  PICTURE_PNG=$(P22_REPORTS)/3_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit $(ROOT)/flow/common/picture.tcl

# HAND-OFF VIEWS
# One session a corner, from SDCs without their driving cells, as for 1.x.
# The 2.2 constraints source their neighbours one folder up.
P22_VIEW_STAMP := $(P22_VIEWS)/$(PAIR_TOP).lef

views-pair-2-2: $(P22_VIEW_STAMP)

$(P22_VIEW_STAMP): $(P22_WORK)/final.gds $(PAIR_VIEW_SCRIPTS) $(P22_SDC_FILES)
	mkdir -p $(P22_VIEWS)/sdc/release_2_2
	for file in $(P22_SDC_FILES); do \
	  folder=$(P22_VIEWS)/sdc; [ $$(basename $$(dirname $$file)) = release_2_2 ] && folder=$$folder/release_2_2; \
	  grep -v set_driving_cell $$file > $$folder/$$(basename $$file); \
	done
	cp $(P22_RESULTS)/6_final.v $(P22_VIEWS)/$(PAIR_TOP).v
	cp $(P22_RESULTS)/6_final.spef $(P22_VIEWS)/$(PAIR_TOP).spef
	sha1sum $(P22_RESULTS)/6_final.odb > $(P22_VIEWS)/source.sha1
	for corner in fast typ slow; do \
	  libs="$(PAIR_VIEW_LIBS_fast)"; \
	  [ $$corner = typ ] && libs="$(PAIR_VIEW_LIBS_typ)"; \
	  [ $$corner = slow ] && libs="$(PAIR_VIEW_LIBS_slow)"; \
	  FREE_TEST_PINS=1 VIEW_CORNER=$$corner VIEW_LIBS="$$libs" VIEW_DIR=$(P22_VIEWS) VIEW_DB=$(P22_RESULTS)/6_final.odb \
	    VIEW_SDC=$(P22_VIEWS)/sdc/release_2_2/$(notdir $(P22_SDC)) VIEW_SPEF=$(P22_VIEWS)/$(PAIR_TOP).spef \
	    $(PNR_RUN) $(PAIR_VIEW_SCRIPTS) > $(P22_VIEWS)/final_views_$$corner.log 2>&1 \
	    || { tail -20 $(P22_VIEWS)/final_views_$$corner.log; exit 1; }; \
	done
	grep -c "pin(\"" $(P22_VIEWS)/$(PAIR_TOP)_slow.lib

# SPARE-CELL LIST AND PIN ORDER
$(P22_WORK)/spare_cells.csv: $(P22_WORK)/final.gds $(R11_DIR)/spare_list.tcl
	SPARE_DB=$(P22_RESULTS)/6_final.odb SPARE_CSV=$@ \
	  $(PNR_RUN) $(R11_DIR)/spare_list.tcl > $(P22_WORK)/spare_list.log 2>&1 \
	  || { tail -20 $(P22_WORK)/spare_list.log; exit 1; }
	tail -1 $(P22_WORK)/spare_list.log

$(P22_WORK)/pin_order.csv: $(P22_WORK)/final.gds $(ROOT)/flow/common/pin_order.py
	python3 $(ROOT)/flow/common/pin_order.py $(P22_WORK)/final.def $@

pair-2-2: $(P22_VIEW_STAMP) $(P22_WORK)/spare_cells.csv $(P22_WORK)/pin_order.csv

# EQUIVALENCE
# The placed netlist against the 1.2 copy's RTL, with scan held in
# functional mode, so the bank gates' test pins are at 0
equiv-pair-2-2: $(P22_RESULTS)/3_place.odb
	EQ_TOP=$(PAIR_TOP) EQ_FILELIST=$(P22_WORK)/synth/rmh_port_pair.f EQ_NETLIST=$(P22_RESULTS)/3_place.v \
	  EQ_STAGES=$(P22_WORK)/synth/stages EQ_LIBS="$(PAIR_SLOW_LIBS)" EQ_BLACKBOXES=$(SRAM_NAME) \
	  EQ_CLOCKS=clk_core EQ_CONSTANTS="scan_en=0" EQ_REMOVE_PORTS=scan_out \
	  EQ_PARAMETERS="$(subst $() ,=,$(PAIR_PARAMETERS))" EQ_WORK=$(P22_WORK)/equivalence \
	  EQ_THREADS=$(THREADS) $(EQUIVALENCE)
