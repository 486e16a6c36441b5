# RELEASE 2.1 PARTITION
# A new layout of the 2.0 partition's floorplan at the 2.1 core period, with
# the kit update as in 2.0. The configuration takes 2.0's and changes only
# what the period needs.
P21_CONFIG := $(ROOT)/flow/rmh_port_pair_2_1/config.mk
P21_DIR := $(ROOT)/flow/rmh_port_pair_2_1
P21_WORK := $(BUILD)/rmh_port_pair_2_1
P21_RESULTS := $(P21_WORK)/results/ihp-sg13g2/$(PAIR_TOP)/base
P21_REPORTS := $(P21_WORK)/reports/ihp-sg13g2/$(PAIR_TOP)/base
P21_LOGS := $(P21_WORK)/logs/ihp-sg13g2/$(PAIR_TOP)/base
P21_VIEWS := $(P21_WORK)/views
P21_NETLIST := $(P21_WORK)/synth.v
P21_THREADS ?= 8
P21_SDC := $(ROOT)/constraints/release_2_1/$(PAIR_TOP)_func.sdc
P21_SDC_FILES := $(wildcard $(ROOT)/constraints/release_2_1/*.sdc) $(addprefix $(ROOT)/constraints/,rmh_environment.sdc $(PAIR_TOP)_shift.sdc)

# The platform's own don't-use cells and the kit update's, on the command
# line, where they take the place of the platform's list
P21_PLATFORM_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
P21_FLOW = cd $(P21_WORK) && $(ORFS) DESIGN_CONFIG=$(P21_CONFIG) WORK_HOME=$(P21_WORK) \
  SDC_FILE=$(abspath $(P21_SDC)) RCX_RULES=$(ECO_RULES) LAYER_PARASITICS_FILE=$(ECO_RC) \
  DONT_USE_CELLS="$(P21_PLATFORM_DONT_USE) $$(tr '\n' ' ' < $(ECO_KIT)/dont_use.txt)"

P21_LATE := $(addprefix $(P20_DIR)/,post_cts.tcl pre_global_route.tcl) \
  $(addprefix $(ROOT)/flow/rmh_port_pair/,pre_cts.tcl pre_global_route.tcl post_global_route.tcl)
P21_EARLY := $(P21_CONFIG) $(P20_CONFIG) $(wildcard $(P21_DIR)/*.tcl) $(filter-out $(P21_LATE),$(wildcard $(P20_DIR)/*.tcl)) \
  $(addprefix $(ROOT)/flow/rmh_port_pair/,tracks.tcl post_floorplan.tcl post_detail_place.tcl fastroute.tcl) \
  $(filter-out %/handoff_%.tcl,$(wildcard $(ROOT)/flow/common/*.tcl))

.PHONY: synth-pair-2-1 floorplan-pair-2-1 place-pair-2-1 cts-pair-2-1 grt-pair-2-1 route-pair-2-1 final-pair-2-1 \
  check-floorplan-pair-2-1 equiv-pair-2-1 picture-pair-2-1 pair-2-1 views-pair-2-1

$(P21_NETLIST) synth-pair-2-1 $(P21_RESULTS)/%.odb $(P21_WORK)/final.gds: THREADS = $(P21_THREADS)

# SYNTHESIS
synth-pair-2-1: $(P21_NETLIST)

$(P21_WORK)/synth/rmh_port_pair.f: $(R12_SRC)/applied.txt
	mkdir -p $(@D)
	sed -e 's|//.*||' -e '/^ *$$/d' -e 's|^|$(R12_SRC)/|' $(R12_SRC)/rtl/rmh_port_pair.f > $@

$(P21_NETLIST): $(P21_WORK)/synth/rmh_port_pair.f $(P21_SDC_FILES) $(ROOT)/tools/synth.tcl $(ECO_KIT)/dont_use.txt
	rm -rf $(P21_WORK)/synth/stages
	$(call synthesize,$(PAIR_TOP),$<,$(P21_SDC),$@,$(P21_WORK)/synth/stages,$(PAIR_SLOW_LIBS),$(PAIR_LEFS),$(SRAM_NAME),$(PAIR_PARAMETERS),$$(cat $(ECO_KIT)/dont_use.txt)) \
	  > $(P21_WORK)/synth/synth.log 2>&1 || { tail -20 $(P21_WORK)/synth/synth.log; exit 1; }
	$(call synthesis_summary,$(P21_WORK)/synth/synth.log)

# FLOORPLAN AND PLACEMENT
floorplan-pair-2-1: $(P21_RESULTS)/2_floorplan.odb
place-pair-2-1: $(P21_RESULTS)/3_place.odb

$(P21_RESULTS)/1_2_yosys.v: $(P21_NETLIST)
	mkdir -p $(P21_RESULTS)
	cp $< $@
	echo "source $(abspath $(P21_SDC))" > $(P21_RESULTS)/1_2_yosys.sdc

$(P21_RESULTS)/2_floorplan.odb: $(P21_RESULTS)/1_2_yosys.v $(P21_EARLY)
	$(P21_FLOW) do-1_synth do-floorplan

$(P21_RESULTS)/3_place.odb: $(P21_RESULTS)/2_floorplan.odb
	$(P21_FLOW) do-place
	cp $(P21_RESULTS)/3_place.def $(P21_WORK)/place.def
	head -4 $(P21_REPORTS)/3_place_timing.rpt

# CLOCK TREE AND ROUTING
cts-pair-2-1: $(P21_RESULTS)/4_cts.odb
grt-pair-2-1: $(P21_RESULTS)/5_1_grt.odb
route-pair-2-1: $(P21_RESULTS)/5_route.odb

$(P21_RESULTS)/4_cts.odb: $(P21_RESULTS)/3_place.odb $(P21_LATE)
	$(P21_FLOW) do-cts

$(P21_RESULTS)/5_1_grt.odb: $(P21_RESULTS)/4_cts.odb
	rm -f $(P21_REPORTS)/congestion*.rpt
	$(P21_FLOW) do-5_1_grt
	head -4 $(P21_REPORTS)/5_1_grt_timing.rpt
	grep -A10 'Final congestion report' $(P21_LOGS)/5_1_grt.log | grep '^Total'

$(P21_RESULTS)/5_route.odb: $(P21_RESULTS)/5_1_grt.odb
	$(P21_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# FINAL LAYOUT
final-pair-2-1: $(P21_WORK)/final.gds

$(P21_WORK)/final.gds: $(P21_RESULTS)/5_route.odb
	$(P21_FLOW) do-finish do-gds
	cp $(P21_RESULTS)/6_final.def $(P21_WORK)/final.def
	tclsh $(ROOT)/eco/check_banned.tcl $(ECO_KIT)/dont_use.txt $(P21_RESULTS)/6_final.v
	$(call gds_final,$(P21_RESULTS)/6_final.gds,$@)

# PICTURE OF THE PLACEMENT
picture-pair-2-1: $(P21_RESULTS)/3_place.odb
	PICTURE_DEF=$(P21_RESULTS)/3_place.def PICTURE_LEFS="$(PAIR_LEFS)" \
	  PICTURE_PNG=$(P21_REPORTS)/3_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit $(ROOT)/flow/common/picture.tcl

# HAND-OFF VIEWS
# One session a corner, from SDCs without their driving cells, as for 1.x.
# The 2.1 constraints source their neighbours one folder up.
P21_VIEW_STAMP := $(P21_VIEWS)/$(PAIR_TOP).lef

views-pair-2-1: $(P21_VIEW_STAMP)

$(P21_VIEW_STAMP): $(P21_WORK)/final.gds $(PAIR_VIEW_SCRIPTS) $(P21_SDC_FILES)
	mkdir -p $(P21_VIEWS)/sdc/release_2_1
	for file in $(P21_SDC_FILES); do \
	  folder=$(P21_VIEWS)/sdc; [ $$(basename $$(dirname $$file)) = release_2_1 ] && folder=$$folder/release_2_1; \
	  grep -v set_driving_cell $$file > $$folder/$$(basename $$file); \
	done
	cp $(P21_RESULTS)/6_final.v $(P21_VIEWS)/$(PAIR_TOP).v
	cp $(P21_RESULTS)/6_final.spef $(P21_VIEWS)/$(PAIR_TOP).spef
	sha1sum $(P21_RESULTS)/6_final.odb > $(P21_VIEWS)/source.sha1
	for corner in fast typ slow; do \
	  libs="$(PAIR_VIEW_LIBS_fast)"; \
	  [ $$corner = typ ] && libs="$(PAIR_VIEW_LIBS_typ)"; \
	  [ $$corner = slow ] && libs="$(PAIR_VIEW_LIBS_slow)"; \
	  FREE_TEST_PINS=1 VIEW_CORNER=$$corner VIEW_LIBS="$$libs" VIEW_DIR=$(P21_VIEWS) VIEW_DB=$(P21_RESULTS)/6_final.odb \
	    VIEW_SDC=$(P21_VIEWS)/sdc/release_2_1/$(notdir $(P21_SDC)) VIEW_SPEF=$(P21_VIEWS)/$(PAIR_TOP).spef \
	    $(PNR_RUN) $(PAIR_VIEW_SCRIPTS) > $(P21_VIEWS)/final_views_$$corner.log 2>&1 \
	    || { tail -20 $(P21_VIEWS)/final_views_$$corner.log; exit 1; }; \
	done
	grep -c "pin(\"" $(P21_VIEWS)/$(PAIR_TOP)_slow.lib

# SPARE-CELL LIST AND PIN ORDER
$(P21_WORK)/spare_cells.csv: $(P21_WORK)/final.gds $(R11_DIR)/spare_list.tcl
	SPARE_DB=$(P21_RESULTS)/6_final.odb SPARE_CSV=$@ \
	  $(PNR_RUN) $(R11_DIR)/spare_list.tcl > $(P21_WORK)/spare_list.log 2>&1 \
	  || { tail -20 $(P21_WORK)/spare_list.log; exit 1; }
	tail -1 $(P21_WORK)/spare_list.log

$(P21_WORK)/pin_order.csv: $(P21_WORK)/final.gds $(ROOT)/flow/common/pin_order.py
	python3 $(ROOT)/flow/common/pin_order.py $(P21_WORK)/final.def $@

pair-2-1: $(P21_VIEW_STAMP) $(P21_WORK)/spare_cells.csv $(P21_WORK)/pin_order.csv

# EQUIVALENCE
# The placed netlist against the 1.2 copy's RTL, with scan held in
# functional mode
equiv-pair-2-1: $(P21_RESULTS)/3_place.odb
	EQ_TOP=$(PAIR_TOP) EQ_FILELIST=$(P21_WORK)/synth/rmh_port_pair.f EQ_NETLIST=$(P21_RESULTS)/3_place.v \
	  EQ_STAGES=$(P21_WORK)/synth/stages EQ_LIBS="$(PAIR_SLOW_LIBS)" EQ_BLACKBOXES=$(SRAM_NAME) \
	  EQ_CLOCKS=clk_core EQ_CONSTANTS="scan_en=0" EQ_REMOVE_PORTS=scan_out \
	  EQ_PARAMETERS="$(subst $() ,=,$(PAIR_PARAMETERS))" EQ_WORK=$(P21_WORK)/equivalence \
	  EQ_THREADS=$(THREADS) $(EQUIVALENCE)
