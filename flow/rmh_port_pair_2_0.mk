# RELEASE 2.0 PARTITION
# A new layout with the kit update from the start: synthesis and every
# repair take its don't-use list, and placement RC and extraction its raised
# Metal2 to Metal5 rules.
P20_CONFIG := $(ROOT)/flow/rmh_port_pair_2_0/config.mk
P20_DIR := $(ROOT)/flow/rmh_port_pair_2_0
P20_WORK := $(BUILD)/rmh_port_pair_2_0
P20_RESULTS := $(P20_WORK)/results/ihp-sg13g2/$(PAIR_TOP)/base
P20_REPORTS := $(P20_WORK)/reports/ihp-sg13g2/$(PAIR_TOP)/base
P20_LOGS := $(P20_WORK)/logs/ihp-sg13g2/$(PAIR_TOP)/base
P20_VIEWS := $(P20_WORK)/views
P20_NETLIST := $(P20_WORK)/synth.v
P20_THREADS ?= 8

# The platform's own don't-use cells and the kit update's, on the command
# line, where they take the place of the platform's list
P20_PLATFORM_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
P20_FLOW = cd $(P20_WORK) && $(ORFS) DESIGN_CONFIG=$(P20_CONFIG) WORK_HOME=$(P20_WORK) \
  SDC_FILE=$(abspath $(PAIR_SDC)) RCX_RULES=$(ECO_RULES) LAYER_PARASITICS_FILE=$(ECO_RC) \
  DONT_USE_CELLS="$(P20_PLATFORM_DONT_USE) $$(tr '\n' ' ' < $(ECO_KIT)/dont_use.txt)"

P20_LATE := $(addprefix $(P20_DIR)/,post_cts.tcl pre_global_route.tcl) $(addprefix $(ROOT)/flow/rmh_port_pair/,pre_cts.tcl pre_global_route.tcl post_global_route.tcl)
P20_EARLY := $(P20_CONFIG) $(filter-out $(P20_LATE),$(wildcard $(P20_DIR)/*.tcl)) \
  $(addprefix $(ROOT)/flow/rmh_port_pair/,tracks.tcl post_floorplan.tcl post_detail_place.tcl fastroute.tcl) \
  $(filter-out %/handoff_%.tcl,$(wildcard $(ROOT)/flow/common/*.tcl))

.PHONY: synth-pair-2-0 floorplan-pair-2-0 place-pair-2-0 cts-pair-2-0 grt-pair-2-0 route-pair-2-0 final-pair-2-0 \
  check-floorplan-pair-2-0 equiv-pair-2-0 picture-pair-2-0 pair-2-0 views-pair-2-0

$(P20_NETLIST) synth-pair-2-0 $(P20_RESULTS)/%.odb $(P20_WORK)/final.gds: THREADS = $(P20_THREADS)

# SYNTHESIS
synth-pair-2-0: $(P20_NETLIST)

$(P20_WORK)/synth/rmh_port_pair.f: $(R12_SRC)/applied.txt
	mkdir -p $(@D)
	sed -e 's|//.*||' -e '/^ *$$/d' -e 's|^|$(R12_SRC)/|' $(R12_SRC)/rtl/rmh_port_pair.f > $@

$(P20_NETLIST): $(P20_WORK)/synth/rmh_port_pair.f $(PAIR_SDC) $(ROOT)/tools/synth.tcl $(ECO_KIT)/dont_use.txt
	rm -rf $(P20_WORK)/synth/stages
	$(call synthesize,$(PAIR_TOP),$<,$(PAIR_SDC),$@,$(P20_WORK)/synth/stages,$(PAIR_SLOW_LIBS),$(PAIR_LEFS),$(SRAM_NAME),$(PAIR_PARAMETERS),$$(cat $(ECO_KIT)/dont_use.txt)) \
	  > $(P20_WORK)/synth/synth.log 2>&1 || { tail -20 $(P20_WORK)/synth/synth.log; exit 1; }
	$(call synthesis_summary,$(P20_WORK)/synth/synth.log)

# FLOORPLAN AND PLACEMENT
floorplan-pair-2-0: $(P20_RESULTS)/2_floorplan.odb
place-pair-2-0: $(P20_RESULTS)/3_place.odb

$(P20_RESULTS)/1_2_yosys.v: $(P20_NETLIST)
	mkdir -p $(P20_RESULTS)
	cp $< $@
	echo "source $(abspath $(PAIR_SDC))" > $(P20_RESULTS)/1_2_yosys.sdc

$(P20_RESULTS)/2_floorplan.odb: $(P20_RESULTS)/1_2_yosys.v $(P20_EARLY)
	$(P20_FLOW) do-1_synth do-floorplan

$(P20_RESULTS)/3_place.odb: $(P20_RESULTS)/2_floorplan.odb
	$(P20_FLOW) do-place
	cp $(P20_RESULTS)/3_place.def $(P20_WORK)/place.def
	head -4 $(P20_REPORTS)/3_place_timing.rpt

# CLOCK TREE AND ROUTING
cts-pair-2-0: $(P20_RESULTS)/4_cts.odb
grt-pair-2-0: $(P20_RESULTS)/5_1_grt.odb
route-pair-2-0: $(P20_RESULTS)/5_route.odb

$(P20_RESULTS)/4_cts.odb: $(P20_RESULTS)/3_place.odb $(P20_LATE)
	$(P20_FLOW) do-cts

$(P20_RESULTS)/5_1_grt.odb: $(P20_RESULTS)/4_cts.odb
	$(P20_FLOW) do-5_1_grt
	head -4 $(P20_REPORTS)/5_1_grt_timing.rpt

$(P20_RESULTS)/5_route.odb: $(P20_RESULTS)/5_1_grt.odb
	$(P20_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# FINAL LAYOUT
final-pair-2-0: $(P20_WORK)/final.gds

$(P20_WORK)/final.gds: $(P20_RESULTS)/5_route.odb
	$(P20_FLOW) do-finish do-gds
	cp $(P20_RESULTS)/6_final.def $(P20_WORK)/final.def
	tclsh $(ROOT)/eco/check_banned.tcl $(ECO_KIT)/dont_use.txt $(P20_RESULTS)/6_final.v
	$(call gds_final,$(P20_RESULTS)/6_final.gds,$@)

# PICTURE OF THE PLACEMENT
picture-pair-2-0: $(P20_RESULTS)/3_place.odb
	PICTURE_DEF=$(P20_RESULTS)/3_place.def PICTURE_LEFS="$(PAIR_LEFS)" \
	  PICTURE_PNG=$(P20_REPORTS)/3_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit $(ROOT)/flow/common/picture.tcl

# HAND-OFF VIEWS
# One session a corner, from SDCs without their driving cells, as for 1.x
P20_VIEW_STAMP := $(P20_VIEWS)/$(PAIR_TOP).lef

views-pair-2-0: $(P20_VIEW_STAMP)

$(P20_VIEW_STAMP): $(P20_WORK)/final.gds $(PAIR_VIEW_SCRIPTS) $(wildcard $(dir $(PAIR_SDC))*.sdc)
	mkdir -p $(P20_VIEWS)/sdc
	for file in $(dir $(PAIR_SDC))*.sdc; do \
	  grep -v set_driving_cell $$file > $(P20_VIEWS)/sdc/$$(basename $$file); \
	done
	cp $(P20_RESULTS)/6_final.v $(P20_VIEWS)/$(PAIR_TOP).v
	cp $(P20_RESULTS)/6_final.spef $(P20_VIEWS)/$(PAIR_TOP).spef
	sha1sum $(P20_RESULTS)/6_final.odb > $(P20_VIEWS)/source.sha1
	for corner in fast typ slow; do \
	  libs="$(PAIR_VIEW_LIBS_fast)"; \
	  [ $$corner = typ ] && libs="$(PAIR_VIEW_LIBS_typ)"; \
	  [ $$corner = slow ] && libs="$(PAIR_VIEW_LIBS_slow)"; \
	  FREE_TEST_PINS=1 VIEW_CORNER=$$corner VIEW_LIBS="$$libs" VIEW_DIR=$(P20_VIEWS) VIEW_DB=$(P20_RESULTS)/6_final.odb \
	    VIEW_SDC=$(P20_VIEWS)/sdc/$(notdir $(PAIR_SDC)) VIEW_SPEF=$(P20_VIEWS)/$(PAIR_TOP).spef \
	    $(PNR_RUN) $(PAIR_VIEW_SCRIPTS) > $(P20_VIEWS)/final_views_$$corner.log 2>&1 \
	    || { tail -20 $(P20_VIEWS)/final_views_$$corner.log; exit 1; }; \
	done
	grep -c "pin(\"" $(P20_VIEWS)/$(PAIR_TOP)_slow.lib

# SPARE-CELL LIST AND PIN ORDER
$(P20_WORK)/spare_cells.csv: $(P20_WORK)/final.gds $(R11_DIR)/spare_list.tcl
	SPARE_DB=$(P20_RESULTS)/6_final.odb SPARE_CSV=$@ \
	  $(PNR_RUN) $(R11_DIR)/spare_list.tcl > $(P20_WORK)/spare_list.log 2>&1 \
	  || { tail -20 $(P20_WORK)/spare_list.log; exit 1; }
	tail -1 $(P20_WORK)/spare_list.log

$(P20_WORK)/pin_order.csv: $(P20_WORK)/final.gds $(ROOT)/flow/common/pin_order.py
	python3 $(ROOT)/flow/common/pin_order.py $(P20_WORK)/final.def $@

pair-2-0: $(P20_VIEW_STAMP) $(P20_WORK)/spare_cells.csv $(P20_WORK)/pin_order.csv

# EQUIVALENCE
# The placed netlist against the 1.2 copy's RTL, with scan held in
# functional mode
equiv-pair-2-0: $(P20_RESULTS)/3_place.odb
	EQ_TOP=$(PAIR_TOP) EQ_FILELIST=$(P20_WORK)/synth/rmh_port_pair.f EQ_NETLIST=$(P20_RESULTS)/3_place.v \
	  EQ_STAGES=$(P20_WORK)/synth/stages EQ_LIBS="$(PAIR_SLOW_LIBS)" EQ_BLACKBOXES=$(SRAM_NAME) \
	  EQ_CLOCKS=clk_core EQ_CONSTANTS="scan_en=0" EQ_REMOVE_PORTS=scan_out \
	  EQ_PARAMETERS="$(subst $() ,=,$(PAIR_PARAMETERS))" EQ_WORK=$(P20_WORK)/equivalence \
	  EQ_THREADS=$(THREADS) $(EQUIVALENCE)
