ECO_KIT := $(BUILD)/eco/kit
ECO_SIGNOFF_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
ECO_FLOW_RULES := $(KIT_DIR)/rcx_patterns.rules
ECO_RULES := $(ECO_KIT)/$(notdir $(ECO_SIGNOFF_RULES))
ECO_RC := $(ECO_KIT)/setRC.tcl
ECO_SCRIPTS := $(addprefix $(ROOT)/eco/,session.tcl kit_update.tcl)

.PHONY: eco-kit eco-pair eco-top check-eco-pair check-eco-top check-eco-cases

# KIT UPDATE
# Drive-1 AND-OR-invert and OR-AND-invert cells and the smallest delay gate
# become don't-use, and wire capacitance on Metal2 to Metal5 rises 15%, in
# placement RC and extraction. The flow and sign-off extract with equal
# rules, and the raised copy keeps their name.
ECO_CAP_FACTOR := 1.15
ECO_CAP_LAYERS := Metal2 Metal3 Metal4 Metal5

eco-kit: $(ECO_KIT)/dont_use.txt

$(ECO_RULES) $(ECO_RC): $(ECO_KIT)/dont_use.txt ;

$(ECO_KIT)/dont_use.txt: $(ROOT)/eco/kit_derive.tcl $(ECO_SIGNOFF_RULES) $(ECO_FLOW_RULES)
	mkdir -p $(ECO_KIT)
	cmp $(ECO_FLOW_RULES) $(ECO_SIGNOFF_RULES)
	ECO_KIT_OUT=$(ECO_KIT) ECO_CAP_FACTOR=$(ECO_CAP_FACTOR) ECO_CAP_LAYERS="$(ECO_CAP_LAYERS)" \
	  ECO_KIT_TECH_LEF=$(KIT_DIR)/lef/sg13g2_tech.lef ECO_KIT_LIB=$(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	  ECO_KIT_RC=$(KIT_DIR)/setRC.tcl ECO_KIT_RULES=$(ECO_SIGNOFF_RULES) \
	  $(PNR_RUN) $(ROOT)/eco/kit_derive.tcl > $(ECO_KIT)/kit_derive.log 2>&1 || { tail -20 $(ECO_KIT)/kit_derive.log; exit 1; }
	cat $(ECO_KIT)/kit_update.rpt

# $(call eco_session,slow libs,fast libs,database,functional sdc,shift sdc,settings,report folder,database out,report)
eco_session = ECO_CORNERS="slow fast" ECO_LIBS_slow="$(1)" ECO_LIBS_fast="$(2)" ECO_DB=$(3) \
  ECO_MODES="func shift" ECO_SDC_func=$(4) ECO_SDC_shift=$(5) ECO_FLOW_SETTINGS=$(6) ECO_OUT=$(7) ECO_OUT_DB=$(8) \
  ECO_REPORT=$(9) ECO_RC=$(ECO_RC) ECO_RULES=$(ECO_RULES) ECO_KIT_RULES=$(ECO_SIGNOFF_RULES) ECO_KIT_DIR=$(ECO_KIT)

# The frozen flow's own settings, which the sessions read
ECO_FLOW_VARIABLES := print-DONT_USE_CELLS print-FILL_CELLS print-HOLD_SLACK_MARGIN print-FASTROUTE_TCL

# PARTITION
# Both modes are timed and repaired together at the slow and fast corners.
# The finish, the extraction with the raised rules and the GDS merge are the
# frozen flow's stages on the ECO's database.
ECO_PAIR_WORK := $(BUILD)/rmh_port_pair_eco
ECO_PAIR_RESULTS := $(ECO_PAIR_WORK)/results/ihp-sg13g2/$(PAIR_TOP)/base
ECO_PAIR_REPORTS := $(ECO_PAIR_WORK)/reports/eco
ECO_PAIR_VIEWS := $(ECO_PAIR_WORK)/views
ECO_PAIR_FLOW = cd $(ECO_PAIR_WORK) && $(ORFS) DESIGN_CONFIG=$(PAIR_CONFIG) WORK_HOME=$(ECO_PAIR_WORK) \
  SDC_FILE=$(abspath $(PAIR_SDC)) RCX_RULES=$(ECO_RULES) LAYER_PARASITICS_FILE=$(ECO_RC)

eco-pair: $(ECO_PAIR_VIEWS)/$(PAIR_TOP).lef

$(ECO_PAIR_WORK)/flow_settings.txt: $(PAIR_CONFIG)
	mkdir -p $(ECO_PAIR_WORK)
	$(ECO_PAIR_FLOW) $(ECO_FLOW_VARIABLES) > $@

$(ECO_PAIR_RESULTS)/5_route.odb: $(PAIR_WORK)/final.gds $(ECO_KIT)/dont_use.txt $(ECO_SCRIPTS) $(ECO_PAIR_WORK)/flow_settings.txt
	mkdir -p $(ECO_PAIR_RESULTS) $(ECO_PAIR_REPORTS)
	$(call eco_session,$(PAIR_SLOW_LIBS),$(PAIR_VIEW_LIBS_fast),$(PAIR_RESULTS)/6_final.odb,$(PAIR_SDC),$(ROOT)/constraints/$(PAIR_TOP)_shift.sdc,$(ECO_PAIR_WORK)/flow_settings.txt,$(ECO_PAIR_REPORTS),$@,$(ECO_PAIR_REPORTS)/kit_update.rpt) \
	  $(PNR_RUN) $(ROOT)/eco/kit_update.tcl > $(ECO_PAIR_REPORTS)/kit_update.log 2>&1 || { tail -30 $(ECO_PAIR_REPORTS)/kit_update.log; exit 1; }
	cat $(ECO_PAIR_REPORTS)/kit_update.rpt

$(ECO_PAIR_WORK)/final.gds: $(ECO_PAIR_RESULTS)/5_route.odb
	$(ECO_PAIR_FLOW) do-finish do-gds
	cp $(ECO_PAIR_RESULTS)/6_final.def $(ECO_PAIR_WORK)/final.def
	$(call gds_final,$(ECO_PAIR_RESULTS)/6_final.gds,$@)

# Views as the frozen partition's hand-off: one session a corner, from SDCs
# without their driving cells
$(ECO_PAIR_VIEWS)/$(PAIR_TOP).lef: $(ECO_PAIR_WORK)/final.gds $(PAIR_VIEW_SCRIPTS)
	mkdir -p $(ECO_PAIR_VIEWS)/sdc
	for file in $(dir $(PAIR_SDC))*.sdc; do \
	  grep -v set_driving_cell $$file > $(ECO_PAIR_VIEWS)/sdc/$$(basename $$file); \
	done
	cp $(ECO_PAIR_RESULTS)/6_final.v $(ECO_PAIR_VIEWS)/$(PAIR_TOP).v
	cp $(ECO_PAIR_RESULTS)/6_final.spef $(ECO_PAIR_VIEWS)/$(PAIR_TOP).spef
	sha1sum $(ECO_PAIR_RESULTS)/6_final.odb > $(ECO_PAIR_VIEWS)/source.sha1
	for corner in fast typ slow; do \
	  libs="$(PAIR_VIEW_LIBS_fast)"; \
	  [ $$corner = typ ] && libs="$(PAIR_VIEW_LIBS_typ)"; \
	  [ $$corner = slow ] && libs="$(PAIR_VIEW_LIBS_slow)"; \
	  FREE_TEST_PINS=1 VIEW_CORNER=$$corner VIEW_LIBS="$$libs" VIEW_DIR=$(ECO_PAIR_VIEWS) VIEW_DB=$(ECO_PAIR_RESULTS)/6_final.odb \
	    VIEW_SDC=$(ECO_PAIR_VIEWS)/sdc/$(notdir $(PAIR_SDC)) VIEW_SPEF=$(ECO_PAIR_VIEWS)/$(PAIR_TOP).spef \
	    $(PNR_RUN) $(PAIR_VIEW_SCRIPTS) > $(ECO_PAIR_VIEWS)/final_views_$$corner.log 2>&1 \
	    || { tail -20 $(ECO_PAIR_VIEWS)/final_views_$$corner.log; exit 1; }; \
	done
	grep -c "pin(\"" $(ECO_PAIR_VIEWS)/$(PAIR_TOP)_slow.lib

# TOP
# The top's frozen routed database, timed on the partition's ECO views in
# place of the frozen ones. Its own clock gates are balanced again to the
# latency that the ECO partition's slow view gives, and the port buffers
# along the die edges stay as they are during repair. The GDS merge takes
# the ECO partition's GDS.
ECO_TOP_WORK := $(BUILD)/rmh_top_eco
ECO_TOP_RESULTS := $(ECO_TOP_WORK)/results/ihp-sg13g2/rmh_top/base
ECO_TOP_REPORTS := $(ECO_TOP_WORK)/reports/eco
ECO_TOP_CLOCK := clk_core
ECO_TOP_SLOW_LIBS := $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ECO_PAIR_VIEWS)/$(PAIR_TOP)_slow.lib
ECO_TOP_FAST_LIBS := $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ECO_PAIR_VIEWS)/$(PAIR_TOP)_fast.lib
ECO_TOP_FLOW = cd $(ECO_TOP_WORK) && $(ORFS) DESIGN_CONFIG=$(TOP_SCRIPTS)/config.mk WORK_HOME=$(ECO_TOP_WORK) \
  FLOW_COMMON=$(ROOT)/flow/common RMH_TOP_NETLIST=$(TOP_NETLIST) RMH_TOP_SDC=$(TOP_SDC) PAIR_VIEWS=$(ECO_PAIR_VIEWS) \
  PAIR_GDS=$(ECO_PAIR_WORK)/final.gds RCX_RULES=$(ECO_RULES) LAYER_PARASITICS_FILE=$(ECO_RC)

eco-top: $(ECO_TOP_WORK)/final.gds

$(ECO_TOP_WORK)/flow_settings.txt: $(TOP_SCRIPTS)/config.mk $(ECO_PAIR_VIEWS)/$(PAIR_TOP).lef
	mkdir -p $(ECO_TOP_WORK)
	$(ECO_TOP_FLOW) $(ECO_FLOW_VARIABLES) print-TOP_CLOCK_BUFFER > $@

$(ECO_TOP_RESULTS)/5_route.odb: $(TOP_BUILD)/final.gds $(ECO_PAIR_VIEWS)/$(PAIR_TOP).lef $(ECO_KIT)/dont_use.txt \
  $(ECO_SCRIPTS) $(ROOT)/eco/clock_balance.tcl $(ECO_TOP_WORK)/flow_settings.txt
	mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP_REPORTS)
	ECO_HOLD_PORT_CELLS=1 ECO_BALANCE_CLOCK=$(ECO_TOP_CLOCK) ECO_BALANCE_MACRO=$(PAIR_TOP) ECO_BALANCE_VIEW=$(ECO_PAIR_VIEWS)/$(PAIR_TOP)_slow.lib \
	  $(call eco_session,$(ECO_TOP_SLOW_LIBS),$(ECO_TOP_FAST_LIBS),$(TOP_RESULTS)/6_final.odb,$(TOP_SDC),$(ROOT)/constraints/rmh_top_shift.sdc,$(ECO_TOP_WORK)/flow_settings.txt,$(ECO_TOP_REPORTS),$@,$(ECO_TOP_REPORTS)/kit_update.rpt) \
	  $(PNR_RUN) $(ROOT)/eco/kit_update.tcl > $(ECO_TOP_REPORTS)/kit_update.log 2>&1 || { tail -30 $(ECO_TOP_REPORTS)/kit_update.log; exit 1; }
	cat $(ECO_TOP_REPORTS)/kit_update.rpt

$(ECO_TOP_WORK)/final.gds: $(ECO_TOP_RESULTS)/5_route.odb $(ECO_PAIR_WORK)/final.gds
	$(ECO_TOP_FLOW) do-finish do-gds
	cp $(ECO_TOP_RESULTS)/6_final.def $(ECO_TOP_WORK)/final.def
	$(call gds_final,$(ECO_TOP_RESULTS)/6_final.gds,$@)

# OWN CHECKS
# No banned instance in the level's ECO netlist, and its macros where the
# frozen layout has them
ECO_SRAM_LEF := $(SRAM_VIEWS)/lef/$(SRAM_NAME).lef

check-eco-pair: $(ECO_PAIR_WORK)/final.gds
	tclsh $(ROOT)/eco/check_banned.tcl $(ECO_KIT)/dont_use.txt $(ECO_PAIR_RESULTS)/6_final.v
	tclsh $(ROOT)/eco/check_macros.tcl $(PAIR_WORK)/final.def $(ECO_PAIR_WORK)/final.def $(ECO_SRAM_LEF)

# At the top both levels' netlists are counted, and the partitions are held
# to their frozen places.
check-eco-top: $(ECO_TOP_WORK)/final.gds
	tclsh $(ROOT)/eco/check_banned.tcl $(ECO_KIT)/dont_use.txt $(ECO_PAIR_RESULTS)/6_final.v $(ECO_TOP_RESULTS)/6_final.v
	tclsh $(ROOT)/eco/check_macros.tcl $(TOP_BUILD)/final.def $(ECO_TOP_WORK)/final.def $(ECO_PAIR_VIEWS)/$(PAIR_TOP).lef $(ECO_SRAM_LEF)

# Each check on a bad input must fail: the frozen netlist still holds the
# banned cells, and the case moves one SRAM by a site.
check-eco-cases: $(ECO_KIT)/dont_use.txt $(PAIR_WORK)/final.gds
	! tclsh $(ROOT)/eco/check_banned.tcl $(ECO_KIT)/dont_use.txt $(PAIR_RESULTS)/6_final.v > $(BUILD)/eco/case_banned.log
	grep -q "^FAIL: [1-9][0-9]* banned instances" $(BUILD)/eco/case_banned.log
	! tclsh $(ROOT)/eco/check_macros.tcl $(PAIR_WORK)/final.def $(ROOT)/tests/cases/eco_sram_moved.def $(ECO_SRAM_LEF) > $(BUILD)/eco/case_macros.log
	grep -q "^CHANGED u_a_ingress.u_sram.u_macro" $(BUILD)/eco/case_macros.log
	@echo "both checks fail on their bad inputs"

# PICTURE
picture-eco-top: $(ECO_TOP_WORK)/final.gds
	QT_QPA_PLATFORM=offscreen TOP_DEF=$(ECO_TOP_RESULTS)/6_final.def TOP_PICTURE=$(ECO_TOP_WORK)/final.png \
	  PLATFORM_DIR=$(TOP_KIT) PAIR_VIEWS=$(ECO_PAIR_VIEWS) \
	  openroad -exit -no_splash $(TOP_SCRIPTS)/picture.tcl
	convert $(ECO_TOP_WORK)/final.png -colors 48 PNG8:$(ROOT)/runs/rmh_top_eco_final.png
