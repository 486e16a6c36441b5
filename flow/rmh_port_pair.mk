PAIR_TOP := rmh_port_pair
PAIR_CONFIG := $(ROOT)/flow/rmh_port_pair/config.mk
PAIR_WORK := $(BUILD)/rmh_port_pair
PAIR_RESULTS := $(PAIR_WORK)/results/ihp-sg13g2/$(PAIR_TOP)/base
PAIR_REPORTS := $(PAIR_WORK)/reports/ihp-sg13g2/$(PAIR_TOP)/base
PAIR_SYNTH := $(PAIR_WORK)/synth
PAIR_FILELIST := $(ROOT)/rtl/$(PAIR_TOP).f
PAIR_RTL := $(addprefix $(ROOT)/,$(shell sed -e 's|//.*||' $(PAIR_FILELIST) 2>/dev/null))
PAIR_SDC ?= $(ROOT)/constraints/$(PAIR_TOP)_func.sdc
PAIR_MODE_SDCS ?= $(PAIR_SDC) $(ROOT)/constraints/$(PAIR_TOP)_shift.sdc
PAIR_PARAMETERS ?=
PAIR_CHECK_CONFIG ?= $(PAIR_CONFIG)
PAIR_EQ_NETLIST ?= $(PAIR_RESULTS)/3_place.v
PAIR_FLOW_DIR := $(ROOT)/flow/rmh_port_pair
PAIR_CTS_SCRIPTS := $(PAIR_FLOW_DIR)/pre_cts.tcl $(PAIR_FLOW_DIR)/post_cts.tcl
PAIR_GRT_SCRIPTS := $(PAIR_FLOW_DIR)/pre_global_route.tcl $(PAIR_FLOW_DIR)/post_global_route.tcl
PAIR_VIEW_SCRIPTS := $(PAIR_FLOW_DIR)/final_views.tcl
PAIR_LATE_SCRIPTS := $(PAIR_CTS_SCRIPTS) $(PAIR_GRT_SCRIPTS) $(PAIR_VIEW_SCRIPTS)
PAIR_SCRIPTS := $(PAIR_CONFIG) $(filter-out $(PAIR_LATE_SCRIPTS),$(wildcard $(PAIR_FLOW_DIR)/*.tcl)) $(filter-out %/handoff_%.tcl,$(wildcard $(ROOT)/flow/common/*.tcl))

KIT_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_NAME := RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PAIR_SLOW_LIBS := $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_VIEWS)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
PAIR_LEFS := $(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef $(SRAM_VIEWS)/lef/$(SRAM_NAME).lef

PAIR_FLOW_ARGS ?=
PAIR_FLOW = cd $(PAIR_WORK) && $(ORFS) DESIGN_CONFIG=$(PAIR_CONFIG) WORK_HOME=$(PAIR_WORK) \
  SDC_FILE=$(abspath $(PAIR_SDC)) $(PAIR_FLOW_ARGS)

.PHONY: FORCE synth-pair check-sdc-pair floorplan-pair place-pair check-floorplan-pair equiv-pair picture-pair clean-pair \
  cts-pair grt-pair route-pair final-pair handoff-pair picture-final-pair

# SYNTHESIS
# The inputs file changes only when the SDC or the parameters do, so that a
# netlist is never reused under other constraints.
synth-pair: $(PAIR_RESULTS)/1_2_yosys.v

$(PAIR_SYNTH)/inputs.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(abspath $(PAIR_SDC)) $(PAIR_PARAMETERS)" | cmp -s - $@ || echo "$(abspath $(PAIR_SDC)) $(PAIR_PARAMETERS)" > $@

$(PAIR_RESULTS)/1_2_yosys.v: $(PAIR_RTL) $(PAIR_FILELIST) $(PAIR_SDC) $(PAIR_SYNTH)/inputs.txt $(ROOT)/tools/synth.tcl
	mkdir -p $(PAIR_SYNTH) $(PAIR_RESULTS)
	rm -rf $(PAIR_SYNTH)/stages
	$(call synthesize,$(PAIR_TOP),$(PAIR_FILELIST),$(PAIR_SDC),$(PAIR_SYNTH)/netlist.v,$(PAIR_SYNTH)/stages,$(PAIR_SLOW_LIBS),$(PAIR_LEFS),$(SRAM_NAME),$(PAIR_PARAMETERS)) \
	  > $(PAIR_SYNTH)/synth.log 2>&1 || { tail -20 $(PAIR_SYNTH)/synth.log; exit 1; }
	$(call synthesis_summary,$(PAIR_SYNTH)/synth.log)
	echo "source $(abspath $(PAIR_SDC))" > $(PAIR_RESULTS)/1_2_yosys.sdc
	cp $(PAIR_SYNTH)/netlist.v $@
	cp $(PAIR_SYNTH)/netlist.v $(PAIR_WORK)/synth.v

# CONSTRAINTS
# Every mode's constraints are held against the synthesized netlist, the
# functional ones also with the test pins free as in the layout flow.
check-sdc-pair: $(PAIR_RESULTS)/1_2_yosys.v
	mkdir -p $(PAIR_REPORTS)
	for sdc in $(PAIR_MODE_SDCS); do \
	  for free in "" 1; do \
	    log=$(PAIR_REPORTS)/check_$$(basename $$sdc .sdc)$${free:+_free}.log; \
	    env -u FREE_TEST_PINS $${free:+FREE_TEST_PINS=1} CHECK_TOP=$(PAIR_TOP) CHECK_NETLIST=$(PAIR_RESULTS)/1_2_yosys.v CHECK_SDC_FILE=$$sdc \
	      CHECK_LIBS="$(PAIR_SLOW_LIBS)" $(PNR_RUN) $(ROOT)/flow/common/check_constraints.tcl > $$log 2>&1 \
	      || { grep -E "Error|Warning: There" $$log; exit 1; }; \
	    echo "$$(basename $$sdc)$${free:+ (test pins free)}: $$(tail -1 $$log)"; \
	  done; \
	done

# FLOORPLAN
floorplan-pair: $(PAIR_RESULTS)/2_floorplan.odb

$(PAIR_RESULTS)/2_floorplan.odb: $(PAIR_RESULTS)/1_2_yosys.v $(PAIR_SCRIPTS)
	$(MAKE) --no-print-directory check-sdc-pair
	$(PAIR_FLOW) do-1_synth do-floorplan

# PLACEMENT
place-pair: $(PAIR_RESULTS)/3_place.odb check-floorplan-pair

$(PAIR_RESULTS)/3_place.odb: $(PAIR_RESULTS)/2_floorplan.odb
	$(PAIR_FLOW) do-place
	cp $(PAIR_RESULTS)/3_place.def $(PAIR_WORK)/place.def

check-floorplan-pair: $(PAIR_RESULTS)/3_place.odb
	CHECK_DEF=$(PAIR_RESULTS)/3_place.def CHECK_NETLIST=$(PAIR_RESULTS)/1_2_yosys.v CHECK_CONFIG=$(PAIR_CHECK_CONFIG) \
	  CHECK_LEFS="$(PAIR_LEFS)" $(PNR_RUN) $(ROOT)/flow/check_floorplan.tcl

# CLOCK TREE
cts-pair: $(PAIR_RESULTS)/4_cts.odb

$(PAIR_RESULTS)/4_cts.odb: $(PAIR_RESULTS)/3_place.odb $(PAIR_CTS_SCRIPTS)
	$(PAIR_FLOW) do-cts

# ROUTING
grt-pair: $(PAIR_RESULTS)/5_1_grt.odb

$(PAIR_RESULTS)/5_1_grt.odb: $(PAIR_RESULTS)/4_cts.odb $(PAIR_GRT_SCRIPTS)
	$(PAIR_FLOW) do-5_1_grt

route-pair: $(PAIR_RESULTS)/5_route.odb

$(PAIR_RESULTS)/5_route.odb: $(PAIR_RESULTS)/5_1_grt.odb
	$(PAIR_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# FINAL LAYOUT
# The sign-off configuration reads the DEF and GDS from the work folder.
final-pair: $(PAIR_WORK)/final.gds

$(PAIR_WORK)/final.gds: $(PAIR_RESULTS)/5_route.odb
	$(PAIR_FLOW) do-finish do-gds
	cp $(PAIR_RESULTS)/6_final.def $(PAIR_WORK)/final.def
	$(call gds_final,$(PAIR_RESULTS)/6_final.gds,$(PAIR_WORK)/final.gds)

# HAND-OFF VIEWS
# Each corner's Liberty comes from a session of its own, because with several
# corners loaded the fast view takes the slow clock-to-output. The SDCs are
# copied without their driving cells, which would otherwise be counted into
# every arc. The test pins stay free, so that the shift arcs are kept.
PAIR_VIEWS := $(PAIR_WORK)/views/final
PAIR_VIEW_LIBS_slow := $(PAIR_SLOW_LIBS)
PAIR_VIEW_LIBS_typ := $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_VIEWS)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
PAIR_VIEW_LIBS_fast := $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_VIEWS)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib

handoff-pair: $(PAIR_VIEWS)/$(PAIR_TOP).lef

$(PAIR_VIEWS)/$(PAIR_TOP).lef: $(PAIR_WORK)/final.gds $(PAIR_VIEW_SCRIPTS) $(wildcard $(dir $(PAIR_SDC))*.sdc)
	mkdir -p $(PAIR_VIEWS)/sdc
	for file in $(dir $(PAIR_SDC))*.sdc; do \
	  grep -v set_driving_cell $$file > $(PAIR_VIEWS)/sdc/$$(basename $$file); \
	done
	cp $(PAIR_RESULTS)/6_final.v $(PAIR_VIEWS)/$(PAIR_TOP).v
	cp $(PAIR_RESULTS)/6_final.spef $(PAIR_VIEWS)/$(PAIR_TOP).spef
	sha1sum $(PAIR_RESULTS)/6_final.odb > $(PAIR_VIEWS)/source.sha1
	for corner in fast typ slow; do \
	  libs="$(PAIR_VIEW_LIBS_fast)"; \
	  [ $$corner = typ ] && libs="$(PAIR_VIEW_LIBS_typ)"; \
	  [ $$corner = slow ] && libs="$(PAIR_VIEW_LIBS_slow)"; \
	  FREE_TEST_PINS=1 VIEW_CORNER=$$corner VIEW_LIBS="$$libs" VIEW_DIR=$(PAIR_VIEWS) VIEW_DB=$(PAIR_RESULTS)/6_final.odb \
	    VIEW_SDC=$(PAIR_VIEWS)/sdc/$(notdir $(PAIR_SDC)) VIEW_SPEF=$(PAIR_VIEWS)/$(PAIR_TOP).spef \
	    $(PNR_RUN) $(PAIR_VIEW_SCRIPTS) > $(PAIR_VIEWS)/final_views_$$corner.log 2>&1 \
	    || { tail -20 $(PAIR_VIEWS)/final_views_$$corner.log; exit 1; }; \
	done
	grep -c "pin(\"" $(PAIR_VIEWS)/$(PAIR_TOP)_slow.lib

# EQUIVALENCE
# The placed netlist against the RTL, with scan held in functional mode.
equiv-pair: $(PAIR_RESULTS)/3_place.odb
	EQ_TOP=$(PAIR_TOP) EQ_FILELIST=$(PAIR_FILELIST) EQ_NETLIST=$(PAIR_EQ_NETLIST) \
	  EQ_STAGES=$(PAIR_SYNTH)/stages EQ_LIBS="$(PAIR_SLOW_LIBS)" EQ_BLACKBOXES=$(SRAM_NAME) \
	  EQ_CLOCKS=clk_core EQ_CONSTANTS="scan_en=0" EQ_REMOVE_PORTS=scan_out \
	  EQ_PARAMETERS="$(subst $() ,=,$(PAIR_PARAMETERS))" EQ_WORK=$(PAIR_WORK)/equivalence \
	  EQ_THREADS=$(THREADS) $(EQUIVALENCE)

# PICTURE
picture-pair: $(PAIR_RESULTS)/3_place.odb
	PICTURE_DEF=$(PAIR_RESULTS)/3_place.def PICTURE_LEFS="$(PAIR_LEFS)" \
	  PICTURE_PNG=$(PAIR_REPORTS)/3_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit $(ROOT)/flow/common/picture.tcl
	convert $(PAIR_REPORTS)/3_place.png -colors 48 PNG8:$(ROOT)/runs/rmh_port_pair_place.png
	@ls -l $(ROOT)/runs/rmh_port_pair_place.png

picture-final-pair: $(PAIR_WORK)/final.gds
	PICTURE_DEF=$(PAIR_RESULTS)/6_final.def PICTURE_LEFS="$(PAIR_LEFS)" \
	  PICTURE_PNG=$(PAIR_REPORTS)/6_final.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit $(ROOT)/flow/common/picture.tcl
	convert $(PAIR_REPORTS)/6_final.png -colors 48 PNG8:$(ROOT)/runs/rmh_port_pair_final.png
	@ls -l $(ROOT)/runs/rmh_port_pair_final.png

clean-pair:
	rm -rf $(PAIR_WORK)/results $(PAIR_WORK)/reports $(PAIR_WORK)/logs $(PAIR_WORK)/objects $(PAIR_SYNTH) $(PAIR_WORK)/equivalence
