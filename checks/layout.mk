CHECKS_DIR := $(ROOT)/checks/layout
CHECKS_OUT := $(BUILD)/checks_layout
CHECKS_KIT := $(FLOW_HOME)/platforms/ihp-sg13g2
CHECKS_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CHECKS_SRAM_NAME := RM_IHPSG13_2P_512x32_c2_bm_bist
CHECKS_PAIR_WORK := $(BUILD)/rmh_port_pair
CHECKS_TOP_WORK := $(BUILD)/rmh_top
CHECKS_PAIR_RESULTS := $(CHECKS_PAIR_WORK)/results/ihp-sg13g2/rmh_port_pair/base
CHECKS_TOP_RESULTS := $(CHECKS_TOP_WORK)/results/ihp-sg13g2/rmh_top/base
CHECKS_PAIR_LEF := $(CHECKS_PAIR_WORK)/views/final/rmh_port_pair.lef
CHECKS_LEFS := $(CHECKS_KIT)/lef/sg13g2_tech.lef $(CHECKS_KIT)/lef/sg13g2_stdcell.lef \
  $(CHECKS_SRAM)/lef/$(CHECKS_SRAM_NAME).lef

.PHONY: check-layout check-flat-timing flat-timing-preview check-tm2-spacing check-floorplan-figures check-clock-slew

check-layout: check-flat-timing check-tm2-spacing check-floorplan-figures check-clock-slew

# FLAT TIMING
# Each level is read as sign-off extracted it (its final netlist and one SPEF
# a corner, slow with maximum and fast with minimum RC), so a level needs a
# sign-off run first. FLAT_LEVEL=pair times the partition alone.
FLAT_LEVEL ?= top
FLAT_PAIR_SIGNOFF ?= $(BUILD)/signoff/rmh_port_pair
FLAT_TOP_SIGNOFF ?= $(BUILD)/signoff/rmh_top
FLAT_CORNERS := slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C
FLAT_MODES ?= func shift
FLAT_INSTANCES := u_pair0 u_pair1 u_pair2 u_pair3
FLAT_LIBS_slow_1p08V_125C := $(CHECKS_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(CHECKS_SRAM)/lib/$(CHECKS_SRAM_NAME)_slow_1p08V_125C.lib
FLAT_LIBS_fast_1p32V_m40C := $(CHECKS_KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(CHECKS_SRAM)/lib/$(CHECKS_SRAM_NAME)_fast_1p32V_m55C.lib
FLAT_LIBS_typ_1p20V_25C := $(CHECKS_KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(CHECKS_SRAM)/lib/$(CHECKS_SRAM_NAME)_typ_1p20V_25C.lib

# Netlists and SPEF pairs (instance path, file) for a corner; "-" is the top.
ifeq ($(FLAT_LEVEL),pair)
FLAT_TOP := rmh_port_pair
FLAT_NETLISTS := $(FLAT_PAIR_SIGNOFF)/layout/final.v
flat_spefs = - $(FLAT_PAIR_SIGNOFF)/parasitics/$(1).spef
else
FLAT_TOP := rmh_top
FLAT_NETLISTS := $(FLAT_TOP_SIGNOFF)/layout/final.v $(FLAT_PAIR_SIGNOFF)/layout/final.v
flat_spefs = - $(FLAT_TOP_SIGNOFF)/parasitics/$(1).spef \
  $(foreach instance,$(FLAT_INSTANCES),$(instance) $(FLAT_PAIR_SIGNOFF)/parasitics/$(1).spef)
endif
FLAT_OUT ?= $(CHECKS_OUT)/flat_$(FLAT_LEVEL)

# Releases up to 2.2 ask for no negative slack across the levels, 3.0 for
# its sign-off margins.
FLAT_SETUP_MARGIN ?= 0
FLAT_HOLD_MARGIN ?= 0
FLAT_MARGINS = -v setup_margin=$(FLAT_SETUP_MARGIN) -v hold_margin=$(FLAT_HOLD_MARGIN)

# $(call flat_run,corner,spef pairs,netlists)
define flat_run
for mode in $(FLAT_MODES); do \
  log=$(FLAT_OUT)/$$mode.$(1).log; \
  FLAT_TOP=$(FLAT_TOP) FLAT_LIBS="$(FLAT_LIBS_$(1))" FLAT_NETLISTS="$(3)" FLAT_SPEFS="$(2)" \
    FLAT_SDC=$${FLAT_SDC_OVERRIDE:-$(ROOT)/constraints/$(FLAT_TOP)_$$mode.sdc} FLAT_LABEL=$$mode/$(1) \
    timeout 1200 sta -no_init -exit -threads 3 $(CHECKS_DIR)/flat_timing.tcl > $$log 2>&1; \
  grep -h -E '^(FLAT|THROUGH)' $$log | grep . || echo "FLAT ERROR: $$mode/$(1): no result, see $$log"; \
done
endef

check-flat-timing:
	@mkdir -p $(FLAT_OUT)
	@( $(foreach corner,$(FLAT_CORNERS),$(call flat_run,$(corner),$(call flat_spefs,$(corner)),$(FLAT_NETLISTS));) ) \
	  | tee $(FLAT_OUT)/summary.txt
	@awk -f $(CHECKS_DIR)/flat_verdict.awk $(FLAT_MARGINS) -v runs=$(words $(foreach corner,$(FLAT_CORNERS),$(FLAT_MODES))) $(FLAT_OUT)/summary.txt

# A preview from the layout flow's own netlists and SPEF, which are extracted
# at typical RC only and so are read at every corner. It does not replace the
# check above.
flat-timing-preview:
	@mkdir -p $(CHECKS_OUT)/flat_preview
	@( $(foreach corner,$(FLAT_CORNERS),$(call flat_run,$(corner),- $(CHECKS_TOP_RESULTS)/6_final.spef \
	  $(foreach instance,$(FLAT_INSTANCES),$(instance) $(CHECKS_PAIR_RESULTS)/6_final.spef),$(CHECKS_TOP_RESULTS)/6_final.v $(CHECKS_PAIR_RESULTS)/6_final.v);) ) \
	  | tee $(CHECKS_OUT)/flat_preview/summary.txt
	@awk -f $(CHECKS_DIR)/flat_verdict.awk $(FLAT_MARGINS) -v runs=6 $(CHECKS_OUT)/flat_preview/summary.txt
flat-timing-preview: FLAT_TOP := rmh_top
flat-timing-preview: FLAT_OUT := $(CHECKS_OUT)/flat_preview

# TOPMETAL2 SPACING
# The top's final DEF once it is routed, and its floorplan DEF before.
TM2_DEF ?= $(firstword $(wildcard $(CHECKS_TOP_WORK)/final.def) $(CHECKS_TOP_RESULTS)/2_floorplan.def)

check-tm2-spacing:
	@mkdir -p $(CHECKS_OUT)
	@TM2_DEF=$(TM2_DEF) TM2_LEFS="$(CHECKS_LEFS) $(CHECKS_PAIR_LEF)" \
	  timeout 900 openroad -no_init -no_splash -exit $(CHECKS_DIR)/tm2_spacing.tcl 2>&1 | tee $(CHECKS_OUT)/tm2_spacing.log; \
	  test $${PIPESTATUS[0]} -eq 0

# FLOORPLAN FIGURES
# Each level's final DEF, or its placed DEF before routing.
FIGURES_PAIR_DEF ?= $(firstword $(wildcard $(CHECKS_PAIR_WORK)/final.def) $(CHECKS_PAIR_RESULTS)/3_place.def)
FIGURES_TOP_DEF ?= $(firstword $(wildcard $(CHECKS_TOP_WORK)/final.def) $(CHECKS_TOP_RESULTS)/3_place.def)
FIGURES_PAIR_NETLIST ?= $(CHECKS_PAIR_RESULTS)/1_2_yosys.v

check-floorplan-figures:
	@mkdir -p $(CHECKS_OUT)
	@FIGURES_LEVEL=pair FIGURES_DEF=$(FIGURES_PAIR_DEF) FIGURES_LEFS="$(CHECKS_LEFS)" \
	  FIGURES_NETLIST=$(FIGURES_PAIR_NETLIST) FIGURES_CONFIG=$(ROOT)/flow/rmh_port_pair/config.mk \
	  timeout 900 openroad -no_init -no_splash -exit $(CHECKS_DIR)/floorplan_figures.tcl > $(CHECKS_OUT)/figures_pair.log 2>&1; \
	  pair=$$?; grep -E '^(pair|top|ok|MISS|FIGURES| )' $(CHECKS_OUT)/figures_pair.log; \
	FIGURES_LEVEL=top FIGURES_DEF=$(FIGURES_TOP_DEF) FIGURES_LEFS="$(CHECKS_LEFS) $(CHECKS_PAIR_LEF)" \
	  timeout 900 openroad -no_init -no_splash -exit $(CHECKS_DIR)/floorplan_figures.tcl > $(CHECKS_OUT)/figures_top.log 2>&1; \
	  top=$$?; grep -E '^(pair|top|ok|MISS|FIGURES| )' $(CHECKS_OUT)/figures_top.log; \
	  for log in figures_pair figures_top; do tail -1 $(CHECKS_OUT)/$$log.log; done; \
	  [ $$pair -eq 0 ] && [ $$top -eq 0 ]

# CLOCK-PATH SLEW
# The slew on clock paths is measured only where a mode's SDC limits it, and
# no such measurement is written yet, so a limit fails here until it is.
CLOCK_SLEW_SDCS ?= $(wildcard $(ROOT)/constraints/*.sdc)

check-clock-slew:
	@if grep -l -E '^[^#]*set_max_transition.*-clock_path' $(CLOCK_SLEW_SDCS); then \
	  echo "FAIL: the SDCs above limit clock-path slew, which no script measures yet"; exit 1; \
	else \
	  echo "no SDC limits clock-path slew, so no measurement is needed"; \
	fi
