# RELEASE 1.1: THE PARTITION WITH SPARE CELLS
# Release 1.0's kit-update ECO database gets the spare-cell groups of
# spares_rmh_port_pair.tcl (doc/plan.rst, spare cells) in a session of
# eco/session.tcl: only the fill under them goes, every other cell stays
# locked, the new tie nets are routed and the gaps filled again. Finish, GDS
# and views follow as for the ECO partition, and the spare-cell list comes
# from the final database.
R11_PAIR_WORK := $(BUILD)/rmh_port_pair_1_1
R11_PAIR_RESULTS := $(R11_PAIR_WORK)/results/ihp-sg13g2/$(PAIR_TOP)/base
R11_PAIR_REPORTS := $(R11_PAIR_WORK)/reports/spares
R11_PAIR_VIEWS := $(R11_PAIR_WORK)/views
R11_DIR := $(ROOT)/eco/release_1_1
R11_SPARE_PROC := $(R11_DIR)/spare_cells.tcl
R11_PAIR_SPARES := $(R11_DIR)/spares_rmh_port_pair.tcl
R11_PAIR_SCRIPTS := $(ROOT)/eco/session.tcl $(R11_SPARE_PROC) $(R11_PAIR_SPARES) $(R11_DIR)/pair_session.tcl \
  $(R11_DIR)/netlist_patch.tcl
R11_PAIR_FLOW = cd $(R11_PAIR_WORK) && $(ORFS) DESIGN_CONFIG=$(PAIR_CONFIG) WORK_HOME=$(R11_PAIR_WORK) \
  SDC_FILE=$(abspath $(PAIR_SDC)) RCX_RULES=$(ECO_RULES) LAYER_PARASITICS_FILE=$(ECO_RC)

.PHONY: pair-1-1 check-pair-1-1 picture-pair-1-1 synth-pair-1-1

# SYNTHESIS
# The 1.1 RTL with the released partition's settings and the kit update's
# don't-use list, since its cells go into the ECO layout
R11_PAIR_NETLIST := $(R11_PAIR_WORK)/synth.v

synth-pair-1-1: $(R11_PAIR_NETLIST)

$(R11_PAIR_WORK)/synth/rmh_port_pair.f: $(R11_SRC)/applied.txt
	mkdir -p $(@D)
	sed -e 's|//.*||' -e '/^ *$$/d' -e 's|^|$(R11_SRC)/|' $(R11_SRC)/rtl/rmh_port_pair.f > $@

$(R11_PAIR_NETLIST): $(R11_PAIR_WORK)/synth/rmh_port_pair.f $(PAIR_SDC) $(ROOT)/tools/synth.tcl $(ECO_KIT)/dont_use.txt
	rm -rf $(R11_PAIR_WORK)/synth/stages
	$(call synthesize,$(PAIR_TOP),$<,$(PAIR_SDC),$@,$(R11_PAIR_WORK)/synth/stages,$(PAIR_SLOW_LIBS),$(PAIR_LEFS),$(SRAM_NAME),$(PAIR_PARAMETERS),$$(cat $(ECO_KIT)/dont_use.txt)) \
	  > $(R11_PAIR_WORK)/synth/synth.log 2>&1 || { tail -20 $(R11_PAIR_WORK)/synth/synth.log; exit 1; }
	$(call synthesis_summary,$(R11_PAIR_WORK)/synth/synth.log)

# NETLIST CHANGE
# The points whose function differs between the released synthesis and the
# 1.1 one, and their cones in the 1.1 netlist, reusing the routed layout's
# nets of the same function
R11_PAIR_PATCH := $(R11_PAIR_WORK)/patch/patch.tcl

$(R11_PAIR_PATCH): $(R11_PAIR_NETLIST) $(PAIR_WORK)/synth.v $(ECO_PAIR_WORK)/final.gds $(R11_DIR)/derive_patch.py
	mkdir -p $(@D)
	python3 $(R11_DIR)/derive_patch.py --liberty $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --blocks $(SRAM_VIEWS)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib --layout $(ECO_PAIR_RESULTS)/6_final.v \
	  --released $(PAIR_WORK)/synth.v --changed $(R11_PAIR_NETLIST) --tcl $@ --report $(@D)/patch.rpt

pair-1-1: $(R11_PAIR_VIEWS)/$(PAIR_TOP).lef $(R11_PAIR_WORK)/spare_cells.csv $(R11_PAIR_WORK)/pin_order.csv \
  $(R11_PAIR_WORK)/frozen.toml

$(R11_PAIR_WORK)/flow_settings.txt: $(PAIR_CONFIG)
	mkdir -p $(R11_PAIR_WORK)
	$(R11_PAIR_FLOW) $(ECO_FLOW_VARIABLES) > $@

# SPARES
# Timed in both modes at the slow and fast corners, with the raised rules,
# before and after. The session writes the names of the fill cells it took
# out, which check-pair-1-1 holds the final layout to.
$(R11_PAIR_RESULTS)/5_route.odb: $(ECO_PAIR_WORK)/final.gds $(ECO_KIT)/dont_use.txt $(R11_PAIR_SCRIPTS) $(R11_PAIR_WORK)/flow_settings.txt \
  $(R11_PAIR_PATCH)
	mkdir -p $(R11_PAIR_RESULTS) $(R11_PAIR_REPORTS)
	SPARES_DATA=$(R11_PAIR_SPARES) SPARES_FILL_LIST=$(R11_PAIR_REPORTS)/fill_removed.txt R11_PATCH=$(R11_PAIR_PATCH) \
	  $(call eco_session,$(PAIR_SLOW_LIBS),$(PAIR_VIEW_LIBS_fast),$(ECO_PAIR_RESULTS)/6_final.odb,$(PAIR_SDC),$(ROOT)/constraints/$(PAIR_TOP)_shift.sdc,$(R11_PAIR_WORK)/flow_settings.txt,$(R11_PAIR_REPORTS),$@,$(R11_PAIR_REPORTS)/spares.rpt) \
	  $(PNR_RUN) $(R11_DIR)/pair_session.tcl > $(R11_PAIR_REPORTS)/spares.log 2>&1 || { tail -30 $(R11_PAIR_REPORTS)/spares.log; exit 1; }
	cat $(R11_PAIR_REPORTS)/spares.rpt

$(R11_PAIR_WORK)/final.gds: $(R11_PAIR_RESULTS)/5_route.odb
	$(R11_PAIR_FLOW) do-finish do-gds
	cp $(R11_PAIR_RESULTS)/6_final.def $(R11_PAIR_WORK)/final.def
	$(call gds_final,$(R11_PAIR_RESULTS)/6_final.gds,$@)

# VIEWS
# As the ECO partition's: one session a corner, from SDCs without their
# driving cells
$(R11_PAIR_VIEWS)/$(PAIR_TOP).lef: $(R11_PAIR_WORK)/final.gds $(PAIR_VIEW_SCRIPTS)
	mkdir -p $(R11_PAIR_VIEWS)/sdc
	for file in $(dir $(PAIR_SDC))*.sdc; do \
	  grep -v set_driving_cell $$file > $(R11_PAIR_VIEWS)/sdc/$$(basename $$file); \
	done
	cp $(R11_PAIR_RESULTS)/6_final.v $(R11_PAIR_VIEWS)/$(PAIR_TOP).v
	cp $(R11_PAIR_RESULTS)/6_final.spef $(R11_PAIR_VIEWS)/$(PAIR_TOP).spef
	sha1sum $(R11_PAIR_RESULTS)/6_final.odb > $(R11_PAIR_VIEWS)/source.sha1
	for corner in fast typ slow; do \
	  libs="$(PAIR_VIEW_LIBS_fast)"; \
	  [ $$corner = typ ] && libs="$(PAIR_VIEW_LIBS_typ)"; \
	  [ $$corner = slow ] && libs="$(PAIR_VIEW_LIBS_slow)"; \
	  FREE_TEST_PINS=1 VIEW_CORNER=$$corner VIEW_LIBS="$$libs" VIEW_DIR=$(R11_PAIR_VIEWS) VIEW_DB=$(R11_PAIR_RESULTS)/6_final.odb \
	    VIEW_SDC=$(R11_PAIR_VIEWS)/sdc/$(notdir $(PAIR_SDC)) VIEW_SPEF=$(R11_PAIR_VIEWS)/$(PAIR_TOP).spef \
	    $(PNR_RUN) $(PAIR_VIEW_SCRIPTS) > $(R11_PAIR_VIEWS)/final_views_$$corner.log 2>&1 \
	    || { tail -20 $(R11_PAIR_VIEWS)/final_views_$$corner.log; exit 1; }; \
	done
	grep -c "pin(\"" $(R11_PAIR_VIEWS)/$(PAIR_TOP)_slow.lib

# SPARE-CELL LIST AND PIN ORDER
# The list is handed over with the views; the pin order is what sign-off's
# rebuilt check compares with the committed one.
$(R11_PAIR_WORK)/spare_cells.csv: $(R11_PAIR_WORK)/final.gds $(R11_DIR)/spare_list.tcl
	SPARE_DB=$(R11_PAIR_RESULTS)/6_final.odb SPARE_CSV=$@ \
	  $(PNR_RUN) $(R11_DIR)/spare_list.tcl > $(R11_PAIR_REPORTS)/spare_list.log 2>&1 \
	  || { tail -20 $(R11_PAIR_REPORTS)/spare_list.log; exit 1; }
	tail -1 $(R11_PAIR_REPORTS)/spare_list.log

$(R11_PAIR_WORK)/pin_order.csv: $(R11_PAIR_WORK)/final.gds $(ROOT)/flow/common/pin_order.py
	python3 $(ROOT)/flow/common/pin_order.py $(R11_PAIR_WORK)/final.def $@

# OWN CHECKS
# No banned instance, the SRAMs where 1.0 has them, and no start cell moved
# or gone but the fill under the spares, which sign-off's frozen placement
# item does not count
check-pair-1-1: $(R11_PAIR_WORK)/final.gds
	tclsh $(ROOT)/eco/check_banned.tcl $(ECO_KIT)/dont_use.txt $(R11_PAIR_RESULTS)/6_final.v
	tclsh $(ROOT)/eco/check_macros.tcl $(ECO_PAIR_WORK)/final.def $(R11_PAIR_WORK)/final.def $(ECO_SRAM_LEF)
	python3 $(R11_DIR)/check_fill.py $(ECO_PAIR_WORK)/final.def $(R11_PAIR_WORK)/final.def \
	  $(R11_PAIR_REPORTS)/fill_removed.txt $(KIT_DIR)/lef/sg13g2_stdcell.lef --patch eco11_

# PICTURE
# The final layout with the spare cells picked out
picture-pair-1-1: $(R11_PAIR_WORK)/final.gds $(R11_DIR)/spare_picture.py
	python3 $(R11_DIR)/spare_picture.py --def $(R11_PAIR_WORK)/final.def --lef $(KIT_DIR)/lef/sg13g2_stdcell.lef \
	  --lef $(ECO_SRAM_LEF) --svg $(R11_PAIR_WORK)/final_spares.svg --title "rmh_port_pair release 1.1: spare cells in red"
	convert $(R11_PAIR_WORK)/final_spares.svg -colors 48 PNG8:$(ROOT)/runs/rmh_port_pair_1_1_spares.png

# TRIAL OF THE TOP'S CALL
# The top's spare groups are added in the integrator's session of the top.
# This places, ties and legalizes them once on a scratch copy of the top's
# ECO database, with a picture, to show that the call fits with no old cell
# moved.
R11_TOP_TRIAL := $(BUILD)/rmh_top_1_1_trial

.PHONY: trial-top-1-1
trial-top-1-1: $(ECO_TOP_WORK)/final.gds $(R11_SPARE_PROC) $(R11_DIR)/spares_rmh_top.tcl $(R11_DIR)/top_trial.tcl $(R11_DIR)/spare_picture.py
	mkdir -p $(R11_TOP_TRIAL)
	cp $(ECO_TOP_RESULTS)/6_final.odb $(R11_TOP_TRIAL)/scratch.odb
	TRIAL_DB=$(R11_TOP_TRIAL)/scratch.odb TRIAL_DEF=$(R11_TOP_TRIAL)/spares.def \
	  $(PNR_RUN) $(R11_DIR)/top_trial.tcl > $(R11_TOP_TRIAL)/trial.log 2>&1 || { tail -20 $(R11_TOP_TRIAL)/trial.log; exit 1; }
	grep "^TRIAL" $(R11_TOP_TRIAL)/trial.log
	python3 $(R11_DIR)/spare_picture.py --def $(R11_TOP_TRIAL)/spares.def --lef $(KIT_DIR)/lef/sg13g2_stdcell.lef \
	  --lef $(ECO_PAIR_VIEWS)/$(PAIR_TOP).lef --svg $(R11_TOP_TRIAL)/spares.svg \
	  --title "rmh_top ECO database, trial of the 1.1 spare groups: placed, tied, legalized"
	convert $(R11_TOP_TRIAL)/spares.svg $(R11_TOP_TRIAL)/spares.png

# FROZEN CHECK
# The gates that the netlist change sweeps, as exceptions of the frozen
# placement. Sign-off compares the committed list with this one.
$(R11_PAIR_WORK)/frozen.toml: $(R11_PAIR_RESULTS)/5_route.odb $(R11_DIR)/frozen_except.py
	python3 $(R11_DIR)/frozen_except.py $(R11_PAIR_REPORTS)/fill_removed.txt $@

.PHONY: frozen-except-pair-1-1
frozen-except-pair-1-1: $(R11_PAIR_WORK)/frozen.toml
	cp $< $(ROOT)/signoff/rmh_port_pair_1_1.frozen.toml

# BAD INPUTS
# The fill check on a layout with an old cell moved and on one with a cell
# gone that the record does not list, and the spare-cell list on a layout
# with one spare input left open. Each must fail.
R11_CASES := $(BUILD)/release_1_1/cases

.PHONY: check-1-1-cases
check-1-1-cases: $(R11_PAIR_WORK)/final.gds
	@mkdir -p $(R11_CASES)
	@fail=0; \
	for case in moved unlisted; do \
	  if python3 $(R11_DIR)/check_fill.py $(ROOT)/tests/cases/fill_check_start.def $(ROOT)/tests/cases/fill_check_$$case.def \
	    $(ROOT)/tests/cases/fill_check_record.txt $(KIT_DIR)/lef/sg13g2_stdcell.lef --patch eco11_ > $(R11_CASES)/fill_$$case.log \
	    || ! grep -q "^FILL CHECK FAIL" $(R11_CASES)/fill_$$case.log; then \
	    fail=1; echo "MISSED fill check on fill_check_$$case.def"; \
	  else \
	    echo "caught fill_check_$$case.def: $$(grep -m1 '^FAIL' $(R11_CASES)/fill_$$case.log)"; \
	  fi; \
	done; \
	CASE_DB=$(R11_PAIR_RESULTS)/6_final.odb CASE_OUT=$(R11_CASES)/spare_open.odb \
	  $(PNR_RUN) $(ROOT)/tests/cases/spare_input_untied.tcl > $(R11_CASES)/spare_open_make.log 2>&1 || fail=1; \
	if SPARE_DB=$(R11_CASES)/spare_open.odb SPARE_CSV=$(R11_CASES)/spare_open.csv \
	  $(PNR_RUN) $(R11_DIR)/spare_list.tcl > $(R11_CASES)/spare_open.log 2>&1 \
	  || ! grep -q "faults in the spare cells" $(R11_CASES)/spare_open.log; then \
	  fail=1; echo "MISSED spare-cell list on one open spare input"; \
	else \
	  echo "caught one open spare input: $$(grep -m1 '^FAIL' $(R11_CASES)/spare_open.log)"; \
	fi; \
	[ $$fail -eq 0 ]
