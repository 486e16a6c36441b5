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

$(R11_PATCH): $(R11_TOP_NETLIST) $(TOP_NETLIST) $(ROOT)/eco/release_1_1/derive_patch.py
	mkdir -p $(@D)
	python3 $(ROOT)/eco/release_1_1/derive_patch.py --liberty $(R11_PATCH_LIBS) --blocks $(TOP_PAIR_VIEWS)/$(PAIR_TOP)_slow.lib \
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
R11_TOP_SCRIPTS := $(ECO_SCRIPTS) $(ROOT)/eco/release_1_1/top_session.tcl

.PHONY: top-1-1

top-1-1: $(R11_TOP_WORK)/final.gds

$(R11_TOP_WORK)/flow_settings.txt: $(TOP_SCRIPTS)/config.mk
	mkdir -p $(@D)
	$(R11_TOP_FLOW) $(ECO_FLOW_VARIABLES) > $@

$(R11_TOP_RESULTS)/5_route.odb: THREADS = $(TOP_THREADS)
$(R11_TOP_RESULTS)/5_route.odb: $(ECO_TOP_WORK)/final.gds $(R11_TOP_PAIR_VIEWS)/$(PAIR_TOP).lef $(R11_PATCH) \
  $(R11_TOP_SCRIPTS) $(R11_TOP_WORK)/flow_settings.txt
	mkdir -p $(R11_TOP_RESULTS) $(R11_TOP_REPORTS)
	cp $(R11_TOP_PAIR_VIEWS)/$(PAIR_TOP).lef $(R11_TOP_WORK)/$(PAIR_TOP)_1_1.lef
	R11_PAIR_LEF=$(R11_TOP_WORK)/$(PAIR_TOP)_1_1.lef R11_PATCH=$(R11_PATCH) R11_RECORD=$(R11_TOP_REPORTS)/taken_out.txt \
	  $(call eco_session,$(R11_TOP_SLOW_LIBS),$(R11_TOP_FAST_LIBS),$(ECO_TOP_RESULTS)/6_final.odb,$(TOP_SDC),$(ROOT)/constraints/rmh_top_shift.sdc,$(R11_TOP_WORK)/flow_settings.txt,$(R11_TOP_REPORTS),$@,$(R11_TOP_REPORTS)/release_1_1.rpt) \
	  $(PNR_RUN) $(ROOT)/eco/release_1_1/top_session.tcl > $(R11_TOP_REPORTS)/release_1_1.log 2>&1 || { tail -30 $(R11_TOP_REPORTS)/release_1_1.log; exit 1; }
	cat $(R11_TOP_REPORTS)/release_1_1.rpt

$(R11_TOP_WORK)/final.gds: $(R11_TOP_RESULTS)/5_route.odb $(R11_TOP_PAIR_GDS)
	$(R11_TOP_FLOW) do-finish do-gds
	cp $(R11_TOP_RESULTS)/6_final.def $(R11_TOP_WORK)/final.def
	cp $(R11_TOP_RESULTS)/6_final.gds $@
