# RELEASE 1.1 TOP
R11_TOP_WORK := $(BUILD)/rmh_top_1_1
R11_TOP_RESULTS := $(R11_TOP_WORK)/results/ihp-sg13g2/rmh_top/base
R11_TOP_NETLIST := $(R11_TOP_WORK)/synth.v

.PHONY: synth-top-1-1

# SYNTHESIS
# The 1.1 RTL with the frozen top's settings and partition views, and the
# kit update's don't-use list, since its cells go into the ECO layout.
synth-top-1-1: $(R11_TOP_NETLIST)

$(R11_TOP_WORK)/synth/rmh_top.f: $(R11_SRC)/applied.txt
	mkdir -p $(@D)
	sed -e 's|//.*||' -e '/^ *$$/d' -e 's|^|$(R11_SRC)/|' $(R11_SRC)/rtl/rmh_port_pair.f $(R11_SRC)/rtl/rmh_top.f > $@

$(R11_TOP_NETLIST): THREADS = $(TOP_THREADS)
$(R11_TOP_NETLIST): $(R11_TOP_WORK)/synth/rmh_top.f $(TOP_SDC) $(TOP_PAIR_LEF) $(ROOT)/tools/synth.tcl $(ECO_KIT)/dont_use.txt
	rm -rf $(R11_TOP_WORK)/synth/stages
	$(call synthesize,rmh_top,$<,$(TOP_SDC),$@,$(R11_TOP_WORK)/synth/stages,$(TOP_SYNTH_LIBS),$(TOP_SYNTH_LEFS),rmh_port_pair,,$$(cat $(ECO_KIT)/dont_use.txt)) \
	  > $(R11_TOP_WORK)/synth/synth.log 2>&1 || { tail -20 $(R11_TOP_WORK)/synth/synth.log; exit 1; }
	grep -E ' cells$$| rmh_port_pair$$' $(R11_TOP_WORK)/synth_cells.rpt

# NETLIST CHANGE
# The points whose function differs between the released synthesis and the
# 1.1 one, and their cones in the 1.1 netlist
R11_PATCH := $(R11_TOP_WORK)/patch/patch.tcl
R11_PATCH_LIBS := $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

$(R11_PATCH): $(R11_TOP_NETLIST) $(TOP_NETLIST) $(ECO_TOP_WORK)/final.gds $(ROOT)/eco/release_1_1/derive_patch.py
	mkdir -p $(@D)
	python3 $(ROOT)/eco/release_1_1/derive_patch.py --liberty $(R11_PATCH_LIBS) --blocks $(TOP_PAIR_VIEWS)/$(PAIR_TOP)_slow.lib \
	  --layout $(ECO_TOP_RESULTS)/6_final.v \
	  --released $(TOP_NETLIST) --changed $(R11_TOP_NETLIST) --tcl $@ --report $(@D)/patch.rpt

# LAYOUT
# Release 1.0's kit-update ECO of the top, with the 1.1 partition's abstract
# and views, the netlist change and the spare cells
R11_TOP_REPORTS := $(R11_TOP_WORK)/reports/eco
R11_TOP_PAIR_VIEWS ?= $(R11_PAIR_WORK)/views
R11_TOP_PAIR_GDS ?= $(R11_PAIR_WORK)/final.gds
R11_TOP_SLOW_LIBS = $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(R11_TOP_PAIR_VIEWS)/$(PAIR_TOP)_slow.lib
R11_TOP_FAST_LIBS = $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(R11_TOP_PAIR_VIEWS)/$(PAIR_TOP)_fast.lib
R11_TOP_FLOW = cd $(R11_TOP_WORK) && $(ORFS) DESIGN_CONFIG=$(TOP_SCRIPTS)/config.mk WORK_HOME=$(R11_TOP_WORK) \
  FLOW_COMMON=$(ROOT)/flow/common RMH_TOP_NETLIST=$(TOP_NETLIST) RMH_TOP_SDC=$(TOP_SDC) PAIR_VIEWS=$(R11_TOP_PAIR_VIEWS) \
  PAIR_GDS=$(R11_TOP_PAIR_GDS) RCX_RULES=$(ECO_RULES) LAYER_PARASITICS_FILE=$(ECO_RC)
R11_TOP_SPARES := $(ROOT)/eco/release_1_1/spares_rmh_top.tcl
R11_TOP_SCRIPTS := $(ECO_SCRIPTS) $(ROOT)/eco/release_1_1/top_session.tcl $(ROOT)/eco/release_1_1/netlist_patch.tcl $(R11_SPARE_PROC) $(R11_TOP_SPARES)

.PHONY: top-1-1

top-1-1: $(R11_TOP_WORK)/final.gds $(R11_TOP_WORK)/spare_cells.csv

$(R11_TOP_WORK)/flow_settings.txt: $(TOP_SCRIPTS)/config.mk
	mkdir -p $(@D)
	$(R11_TOP_FLOW) $(ECO_FLOW_VARIABLES) > $@

$(R11_TOP_RESULTS)/5_route.odb: THREADS = $(TOP_THREADS)
$(R11_TOP_RESULTS)/5_route.odb: $(ECO_TOP_WORK)/final.gds $(R11_TOP_PAIR_VIEWS)/$(PAIR_TOP).lef $(R11_PATCH) \
  $(R11_TOP_SCRIPTS) $(R11_TOP_WORK)/flow_settings.txt
	mkdir -p $(R11_TOP_RESULTS) $(R11_TOP_REPORTS)
	cp $(R11_TOP_PAIR_VIEWS)/$(PAIR_TOP).lef $(R11_TOP_WORK)/$(PAIR_TOP)_1_1.lef
	R11_PAIR_LEF=$(R11_TOP_WORK)/$(PAIR_TOP)_1_1.lef R11_PATCH=$(R11_PATCH) R11_RECORD=$(R11_TOP_REPORTS)/taken_out.txt \
	  R11_SPARES=$(R11_TOP_SPARES) \
	  $(call eco_session,$(R11_TOP_SLOW_LIBS),$(R11_TOP_FAST_LIBS),$(ECO_TOP_RESULTS)/6_final.odb,$(TOP_SDC),$(ROOT)/constraints/rmh_top_shift.sdc,$(R11_TOP_WORK)/flow_settings.txt,$(R11_TOP_REPORTS),$@,$(R11_TOP_REPORTS)/release_1_1.rpt) \
	  $(PNR_RUN) $(ROOT)/eco/release_1_1/top_session.tcl > $(R11_TOP_REPORTS)/release_1_1.log 2>&1 || { tail -30 $(R11_TOP_REPORTS)/release_1_1.log; exit 1; }
	cat $(R11_TOP_REPORTS)/release_1_1.rpt

$(R11_TOP_WORK)/final.gds: $(R11_TOP_RESULTS)/5_route.odb $(R11_TOP_PAIR_GDS)
	$(R11_TOP_FLOW) do-finish do-gds
	cp $(R11_TOP_RESULTS)/6_final.def $(R11_TOP_WORK)/final.def
	$(call gds_final,$(R11_TOP_RESULTS)/6_final.gds,$@)

# SPARE-CELL LIST
$(R11_TOP_WORK)/spare_cells.csv: $(R11_TOP_WORK)/final.gds $(R11_DIR)/spare_list.tcl
	SPARE_DB=$(R11_TOP_RESULTS)/6_final.odb SPARE_CSV=$@ \
	  $(PNR_RUN) $(R11_DIR)/spare_list.tcl > $(R11_TOP_REPORTS)/spare_list.log 2>&1 \
	  || { tail -20 $(R11_TOP_REPORTS)/spare_list.log; exit 1; }
	tail -1 $(R11_TOP_REPORTS)/spare_list.log

# FROZEN CHECK
# The cells that the netlist change sweeps, as exceptions of the frozen
# placement. Sign-off compares the committed list with this one.
$(R11_TOP_WORK)/frozen.toml: $(R11_TOP_RESULTS)/5_route.odb $(ROOT)/eco/release_1_1/frozen_except.py
	python3 $(ROOT)/eco/release_1_1/frozen_except.py $(R11_TOP_REPORTS)/taken_out.txt $@

.PHONY: frozen-except-1-1
frozen-except-1-1: $(R11_TOP_WORK)/frozen.toml
	cp $< $(ROOT)/signoff/rmh_top_1_1.frozen.toml

# OWN CHECKS
# The 1.1 netlists, parasitics and layouts through the same checks as 1.0,
# with the 1.1 bench. The whole design is simulated at once.
R11_CHECK_VARS = CHECKS_BUILD=$(BUILD)/checks_sim_1_1 \
  PAIR_FINAL_NETLIST=$(R11_PAIR_WORK)/views/$(PAIR_TOP).v PAIR_FINAL_SPEF=$(R11_PAIR_WORK)/views/$(PAIR_TOP).spef \
  TOP_FINAL_NETLIST=$(R11_TOP_RESULTS)/6_final.v TOP_FINAL_SPEF=$(R11_TOP_RESULTS)/6_final.spef \
  CHECK_BENCH="$(addprefix $(R11_SRC)/,$(TB_FILES))"
R11_LAYOUT_VARS = CHECKS_OUT=$(BUILD)/checks_layout_1_1 CHECKS_PAIR_WORK=$(R11_PAIR_WORK) \
  CHECKS_TOP_WORK=$(R11_TOP_WORK) CHECKS_PAIR_LEF=$(R11_PAIR_WORK)/views/$(PAIR_TOP).lef \
  FIGURES_PAIR_NETLIST=$(PAIR_RESULTS)/1_2_yosys.v \
  FLAT_PAIR_SIGNOFF=$(BUILD)/signoff/rmh_port_pair_1_1 FLAT_TOP_SIGNOFF=$(BUILD)/signoff/rmh_top_1_1

.PHONY: signoff-checks-1-1 check-top-1-1 picture-top-1-1 picture-spares-top-1-1

signoff-checks-1-1: source-1-1
	@fail=0; for check in $(PROJECT_CHECKS); do \
	  $(MAKE) --no-print-directory $$check LEVEL=rmh_top $(R11_CHECK_VARS) || { echo "FAIL 1.1 $$check"; fail=1; }; \
	done; \
	$(MAKE) --no-print-directory check-idle-power $(R11_CHECK_VARS) || { echo "FAIL 1.1 check-idle-power"; fail=1; }; \
	$(MAKE) --no-print-directory check-layout $(R11_LAYOUT_VARS) || { echo "FAIL 1.1 check-layout"; fail=1; }; \
	for check in check-pair-1-1 check-top-1-1 check-1-1-cases check-counters check-handoff-cases; do \
	  $(MAKE) --no-print-directory $$check || { echo "FAIL $$check"; fail=1; }; \
	done; \
	$(MAKE) --no-print-directory check-handoff-sdc HANDOFF_SOURCE=release_1_1 || { echo "FAIL check-handoff-sdc"; fail=1; }; \
	[ $$fail -eq 0 ]

# No banned instance in either level's 1.1 netlist, the partitions where
# release 1.0 has them, and no start cell moved or gone but the listed swept
# gates and the fill under new cells, which sign-off's frozen placement item
# does not count
check-top-1-1: $(R11_TOP_WORK)/final.gds
	tclsh $(ROOT)/eco/check_banned.tcl $(ECO_KIT)/dont_use.txt $(R11_PAIR_RESULTS)/6_final.v $(R11_TOP_RESULTS)/6_final.v
	tclsh $(ROOT)/eco/check_macros.tcl $(TOP_BUILD)/final.def $(R11_TOP_WORK)/final.def \
	  $(R11_PAIR_VIEWS)/$(PAIR_TOP).lef $(ECO_SRAM_LEF)
	python3 $(R11_DIR)/check_fill.py $(ECO_TOP_WORK)/final.def $(R11_TOP_WORK)/final.def \
	  $(R11_TOP_REPORTS)/taken_out.txt $(KIT_DIR)/lef/sg13g2_stdcell.lef --patch eco11_

# PICTURE
picture-top-1-1: $(R11_TOP_WORK)/final.gds $(R11_TOP_WORK)/spare_cells.csv
	QT_QPA_PLATFORM=offscreen TOP_DEF=$(R11_TOP_RESULTS)/6_final.def TOP_PICTURE=$(R11_TOP_WORK)/final.png \
	  PLATFORM_DIR=$(TOP_KIT) PAIR_VIEWS=$(R11_TOP_PAIR_VIEWS) \
	  openroad -exit -no_splash $(TOP_SCRIPTS)/picture.tcl
	convert $(R11_TOP_WORK)/final.png -colors 48 PNG8:$(ROOT)/runs/rmh_top_1_1_final.png

# The final layout with the spare cells picked out
picture-spares-top-1-1: $(R11_TOP_WORK)/final.gds $(R11_DIR)/spare_picture.py
	python3 $(R11_DIR)/spare_picture.py --def $(R11_TOP_WORK)/final.def --lef $(KIT_DIR)/lef/sg13g2_stdcell.lef \
	  --lef $(R11_PAIR_VIEWS)/$(PAIR_TOP).lef --svg $(R11_TOP_WORK)/final_spares.svg --title "rmh_top release 1.1: spare cells in red"
	convert $(R11_TOP_WORK)/final_spares.svg -colors 48 PNG8:$(ROOT)/runs/rmh_top_1_1_spares.png
