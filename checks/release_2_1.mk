# RELEASE 2.1 OWN CHECKS
# The project's checks on release 2.1's layouts of both levels at the 2.1
# core period, with the 1.2 copy's RTL and bench as in 2.0. Included after
# the 2.1 flow fragments and checks/release_2_0.mk, whose targets some of
# these call with 2.1's files.
R21_PERIOD ?= 7.69
R21_THREADS ?= 4
# The release named in the verdicts, for a later release that runs these checks on its own files
R21_LABEL ?= 2.1
R21_SUFFIX ?= -2-1

# INPUTS
R21_PAIR_WORK ?= $(P21_WORK)
R21_PAIR_RESULTS ?= $(R21_PAIR_WORK)/results/ihp-sg13g2/$(PAIR_TOP)/base
R21_PAIR_VIEWS ?= $(R21_PAIR_WORK)/views
R21_TOP_WORK ?= $(T21_WORK)
R21_TOP_RESULTS ?= $(R21_TOP_WORK)/results/ihp-sg13g2/rmh_top/base
R21_PAIR_SIGNOFF ?= $(BUILD)/signoff/rmh_port_pair_2_1
R21_TOP_SIGNOFF ?= $(BUILD)/signoff/rmh_top_2_1
R21_SDC_DIR ?= $(ROOT)/constraints/release_2_1
R21_SDCS = $(addprefix $(R21_SDC_DIR)/,rmh_port_pair_func.sdc rmh_port_pair_shift.sdc rmh_top_func.sdc rmh_top_shift.sdc)

# OUTPUTS
# One folder of each kind, apart from 2.0's and 1.x's checks, which run
# beside these in make signoff. A trial on other products moves them all
# with R21_CHECKS_ROOT.
R21_CHECKS_ROOT ?= $(BUILD)
R21_SIM_OUT ?= $(R21_CHECKS_ROOT)/checks_sim_2_1
R21_LAYOUT_OUT ?= $(R21_CHECKS_ROOT)/checks_layout_2_1
R21_RESET_STARTS_OUT ?= $(R21_CHECKS_ROOT)/reset_starts_2_1

# SIMULATION AND POWER
# Levels of the simulation checks: the routed partition inside the RTL top,
# and the whole routed design
R21_CHECK_LEVELS ?= rmh_port_pair rmh_top

R21_CHECK_VARS = CHECKS_BUILD=$(R21_SIM_OUT) CHECK_RTL_DIR=$(R12_SRC) TB_PERIOD=$(R21_PERIOD) \
  PAIR_FINAL_NETLIST=$(R21_PAIR_VIEWS)/$(PAIR_TOP).v PAIR_FINAL_SPEF=$(R21_PAIR_VIEWS)/$(PAIR_TOP).spef \
  TOP_FINAL_NETLIST=$(R21_TOP_RESULTS)/6_final.v TOP_FINAL_SPEF=$(R21_TOP_RESULTS)/6_final.spef \
  CHECK_BENCH="$(addprefix $(R12_SRC)/,$(TB_FILES))"

# check-reset-x passes no period of its own, so the plusarg rides on each
# view's options.
R21_VARS_check-reset-x = $(foreach view,rtl pair top,check_options_$(view)="$(check_options_$(view)) +period_ns=$(R21_PERIOD)")

R21_POWER_VARS = POWER_SDC=$(R21_SDC_DIR)/rmh_top_func.sdc THREADS=$(R21_THREADS) \
  $(if $(R21_POWER_BOUNDS),IDLE_POWER_BOUNDS="$(R21_POWER_BOUNDS)")

# ALL CHECKS
R21_OWN_CHECKS := check-core-period-2-1 check-flat-timing-2-1 check-tm2-spacing-2-1 check-clock-slew-2-1 \
  check-floorplan-figures-2-1 check-floorplan-figures-2-1-cases check-macro-places-2-1 check-macro-places-2-1-cases \
  check-banned-2-1 check-handoff-sdc-2-1 check-reset-starts-2-1 check-counters-2-1 \
  boundary-wires-2-1 boundary-slack-2-1 boundary-budget-2-1 check-ahb-wait
# The grid's current density, checked from release 2.2's work on. A later
# release names its own checks here.
R21_MORE_CHECKS ?= check-current-density-2-1 check-current-density-cases

.PHONY: signoff-checks-2-1 $(R21_OWN_CHECKS)

# $(call r21_check,label,goal and variables)
r21_check = if $(MAKE) --no-print-directory $(2); then echo "PASS $(R21_LABEL) $(call r21_name,$(1))"; \
  else echo "FAIL $(R21_LABEL) $(call r21_name,$(1))"; failed="$$failed, $(call r21_name,$(1))"; count=$$((count + 1)); fi; total=$$((total + 1));
r21_name = $(subst -2-1,$(R21_SUFFIX),$(1))

# A listed miss runs and is reported apart, without failing the list. One
# that passes is reported too, so that it can leave the list.
R21_LISTED_MISSES ?=
r21_listed = if $(MAKE) --no-print-directory $(1); then echo "LISTED MISS $(R21_LABEL) $(call r21_name,$(1)) now passes"; \
  else echo "LISTED MISS $(R21_LABEL) $(call r21_name,$(1))"; fi;

# A check that does not apply to a later release is named here with the
# reason, and the list says that it was not run.
R21_NOT_RUN ?=
R21_NOT_RUN_REASON ?=

signoff-checks-2-1: source-1-2
	@failed=; count=0; total=0; \
	$(foreach level,$(R21_CHECK_LEVELS),$(foreach check,$(PROJECT_CHECKS), \
	  $(call r21_check,$(check) $(level),$(check) LEVEL=$(level) $(R21_CHECK_VARS) $(R21_VARS_$(check))))) \
	$(call r21_check,check-idle-power,check-idle-power $(R21_CHECK_VARS) $(R21_POWER_VARS)) \
	$(foreach check,$(filter-out $(R21_LISTED_MISSES) $(R21_NOT_RUN),$(R21_OWN_CHECKS) $(R21_MORE_CHECKS)),$(call r21_check,$(check),$(check))) \
	$(foreach check,$(R21_LISTED_MISSES),$(call r21_listed,$(check))) \
	$(foreach check,$(R21_NOT_RUN),echo "NOT RUN $(R21_LABEL) $(call r21_name,$(check)): $(R21_NOT_RUN_REASON)";) \
	if [ $$count -gt 0 ]; then echo "FAIL $(R21_LABEL) own checks, $$count of $$total: $${failed#, }"; exit 1; fi; \
	echo "PASS $(R21_LABEL) own checks, all $$total"

# The idle-power check alone, with the variables of the list above
.PHONY: check-idle-power-2-1
check-idle-power-2-1:
	@$(MAKE) --no-print-directory check-idle-power $(R21_CHECK_VARS) $(R21_POWER_VARS)

# CORE PERIOD
# The benches run at R21_PERIOD, and every SDC that sets the core period
# must give the same.
check-core-period-2-1:
	@$(call require,$(R21_SDCS))
	@bad=; for sdc in $(R21_SDCS); do \
	  periods=$$(sed -n 's/^set core_period \([^ ]*\).*/\1/p' $$sdc); \
	  case $$sdc in *_func.sdc) [ -n "$$periods" ] || bad="$$bad $$(basename $$sdc) none";; esac; \
	  for period in $$periods; do [ "$$period" = $(R21_PERIOD) ] || bad="$$bad $$(basename $$sdc) $$period"; done; \
	done; \
	if [ -n "$$bad" ]; then echo "CORE PERIOD FAIL: not $(R21_PERIOD) ns in$$bad"; exit 1; fi; \
	echo "CORE PERIOD PASS: $(R21_PERIOD) ns in the benches and in $(notdir $(R21_SDCS))"

# FLAT TIMING
# The flat check takes one SDC for all its modes, so each mode of each level
# runs on its own with its 2.1 SDC.
R21_FLAT_LEVELS ?= pair top
R21_FLAT_MODES ?= func shift
R21_FLAT_MARGINS ?=

check-flat-timing-2-1:
	@failed=; for level in $(R21_FLAT_LEVELS); do for mode in $(R21_FLAT_MODES); do \
	  design=$(PAIR_TOP); [ $$level = top ] && design=rmh_top; \
	  FLAT_SDC_OVERRIDE=$(R21_SDC_DIR)/$${design}_$$mode.sdc $(MAKE) --no-print-directory check-flat-timing \
	    FLAT_LEVEL=$$level FLAT_MODES=$$mode FLAT_OUT=$(R21_LAYOUT_OUT)/flat_$${level}_$$mode \
	    FLAT_PAIR_SIGNOFF=$(R21_PAIR_SIGNOFF) FLAT_TOP_SIGNOFF=$(R21_TOP_SIGNOFF) $(R21_FLAT_MARGINS) || failed="$$failed $$level/$$mode"; \
	done; done; \
	if [ -n "$$failed" ]; then echo "FLAT TIMING FAIL $(R21_LABEL):$$failed"; exit 1; fi; \
	echo "FLAT TIMING PASS $(R21_LABEL): $(R21_FLAT_LEVELS) in $(R21_FLAT_MODES) at every corner"

# TOPMETAL2 SPACING AND CLOCK-PATH SLEW
check-tm2-spacing-2-1:
	@$(call require,$(R21_TOP_WORK)/final.def $(R21_PAIR_VIEWS)/$(PAIR_TOP).lef)
	@$(MAKE) --no-print-directory check-tm2-spacing CHECKS_OUT=$(R21_LAYOUT_OUT) TM2_DEF=$(R21_TOP_WORK)/final.def \
	  CHECKS_PAIR_LEF=$(R21_PAIR_VIEWS)/$(PAIR_TOP).lef

# The shared check passes when grep cannot open a file, so the files are
# required here first.
R21_CLOCK_SLEW_SDCS = $(R21_SDCS) $(addprefix $(ROOT)/constraints/,rmh_environment.sdc rmh_port_pair_shift.sdc)

check-clock-slew-2-1:
	@$(call require,$(R21_CLOCK_SLEW_SDCS))
	@$(MAKE) --no-print-directory check-clock-slew CLOCK_SLEW_SDCS="$(R21_CLOCK_SLEW_SDCS)"

# FLOORPLAN FIGURES
# Release 2.0's script and bad inputs, since 2.1 keeps its floorplan
R21_FIGURES_LEVELS ?= pair top
R21_FIGURES_OUT ?= $(R21_LAYOUT_OUT)
R21_FIGURES_VARS = R20_FIGURES_LEVELS="$(R21_FIGURES_LEVELS)" R20_FIGURES_OUT=$(R21_FIGURES_OUT) \
  R20_FIGURES_DEF_pair=$(R21_PAIR_WORK)/final.def R20_FIGURES_DEF_top=$(R21_TOP_WORK)/final.def \
  R20_FIGURES_NETLIST_pair=$(R21_PAIR_WORK)/synth.v R20_FIGURES_NETLIST_top=$(R21_TOP_WORK)/synth.v \
  R20_FIGURES_LEFS_top="$(CHECKS_LEFS) $(R21_PAIR_VIEWS)/$(PAIR_TOP).lef"

check-floorplan-figures-2-1:
	@$(MAKE) --no-print-directory check-floorplan-figures-2-0 $(R21_FIGURES_VARS)

check-floorplan-figures-2-1-cases:
	@$(MAKE) --no-print-directory check-floorplan-figures-2-0-cases $(R21_FIGURES_VARS)

# MACRO PLACES
# The SRAMs of the partition and the partitions of the top, each where and
# as release 2.0 placed it
R21_DEF_pair = $(R21_PAIR_WORK)/final.def
R21_DEF_top = $(R21_TOP_WORK)/final.def
R21_REFERENCE_DEF_pair ?= $(P20_WORK)/final.def
R21_REFERENCE_DEF_top ?= $(T20_WORK)/final.def
R21_MACRO_LEFS_pair = $(CHECKS_SRAM)/lef/$(CHECKS_SRAM_NAME).lef
R21_MACRO_LEFS_top = $(R21_PAIR_VIEWS)/$(PAIR_TOP).lef

# $(call macro_places,level,def,reference def,log)
macro_places = python3 $(CHECKS_DIR)/macro_places.py --def $(2) --reference $(3) \
  $(addprefix --lef ,$(R21_MACRO_LEFS_$(1))) > $(4) 2>&1

check-macro-places-2-1:
	@mkdir -p $(R21_LAYOUT_OUT)
	@fail=0; \
	$(foreach level,pair top, \
	  $(call macro_places,$(level),$(R21_DEF_$(level)),$(R21_REFERENCE_DEF_$(level)),$(R21_LAYOUT_OUT)/macro_places_$(level).log) \
	    || fail=1; \
	  cat $(R21_LAYOUT_OUT)/macro_places_$(level).log;) \
	[ $$fail -eq 0 ]

# Bad inputs, made from release 2.0's DEFs so that each holds exactly one
# miss: the first egress SRAM moved east by one site (the ROW step), and
# the top without its north-east partition.
R21_MACRO_CASES = $(R21_LAYOUT_OUT)/macro_cases

# $(call macro_case,level,bad def's stem,miss)
define macro_case
$(call macro_places,$(1),$(R21_MACRO_CASES)/$(2).def,$(R21_REFERENCE_DEF_$(1)),$(R21_MACRO_CASES)/$(2).log); \
status=$$?; \
if [ $$status -eq 1 ] && [ $$(grep -c '^MISS' $(R21_MACRO_CASES)/$(2).log) -eq 1 ] \
  && grep -q '^MISS: $(3)' $(R21_MACRO_CASES)/$(2).log && grep -q '^MACRO PLACES FAIL' $(R21_MACRO_CASES)/$(2).log; then \
  echo "caught $(2).def: $$(grep -m1 '^MISS' $(R21_MACRO_CASES)/$(2).log)"; \
else \
  fail=1; echo "MISSED $(2).def, exit $$status, see $(R21_MACRO_CASES)/$(2).log"; \
fi;
endef

check-macro-places-2-1-cases:
	@mkdir -p $(R21_MACRO_CASES)
	@step=$$(awk '$$1 == "ROW" { print $$(NF - 2); exit }' $(R21_REFERENCE_DEF_pair)); \
	[ -n "$$step" ] || { echo "MISSED: no ROW step in $(R21_REFERENCE_DEF_pair)"; exit 1; }; \
	awk -v step=$$step '$$1 == "-" && $$2 == "u_a_egress.u_sram.u_macro" { $$7 += step } { print }' \
	  $(R21_REFERENCE_DEF_pair) > $(R21_MACRO_CASES)/sram_moved.def
	@sed '/^ *- u_pair2 /d' $(R21_REFERENCE_DEF_top) > $(R21_MACRO_CASES)/partition_missing.def
	@fail=0; \
	$(call macro_case,pair,sram_moved,u_a_egress.u_sram.u_macro moved by) \
	$(call macro_case,top,partition_missing,u_pair2 is missing) \
	[ $$fail -eq 0 ]

# BANNED CELLS
R21_BANNED_NETLISTS ?= $(R21_PAIR_RESULTS)/6_final.v $(R21_TOP_RESULTS)/6_final.v

check-banned-2-1:
	@tclsh $(ROOT)/eco/check_banned.tcl $(ECO_KIT)/dont_use.txt $(R21_BANNED_NETLISTS)

# HAND-OFF CONSTRAINTS
# The shared check on 2.1's hand-off views and SDCs. It builds the views
# first where they are missing.
R21_HANDOFF_SOURCE ?= release_2_1
R21_HANDOFF_OUT ?= $(R21_CHECKS_ROOT)/checks_handoff_sdc/$(R21_HANDOFF_SOURCE)

check-handoff-sdc-2-1:
	@$(MAKE) --no-print-directory check-handoff-sdc HANDOFF_SOURCE=$(R21_HANDOFF_SOURCE) \
	  HANDOFF_SDC_CHECK=$(R21_HANDOFF_OUT) THREADS=$(R21_THREADS)

# RESET STARTS AND COUNTERS
# Each in a folder of its own, since 1.2's and 2.0's checks run the same
# benches beside these.
check-reset-starts-2-1:
	@$(MAKE) --no-print-directory check-reset-starts RESET_STARTS_BUILD=$(R21_RESET_STARTS_OUT) TB_PERIOD=$(R21_PERIOD)

check-counters-2-1: source-1-2
	@$(MAKE) --no-print-directory check-counters COUNTERS_COPY=source-1-2 COUNTERS_SOURCE=$(R12_SRC) \
	  COUNTERS_BUILD=$(R21_SIM_OUT)/counters TB_PERIOD=$(R21_PERIOD)

# BOUNDARY WIRES
# A measurement without a limit: it passes when every bus is measured.
R21_WIRES_CSV = $(R21_LAYOUT_OUT)/boundary_wires.csv

boundary-wires-2-1:
	@$(call require,$(R21_TOP_WORK)/final.def $(R21_PAIR_VIEWS)/$(PAIR_TOP).lef)
	@mkdir -p $(R21_LAYOUT_OUT)
	@rm -f $(R21_WIRES_CSV); \
	python3 $(CHECKS_DIR)/boundary_wires.py --def $(R21_TOP_WORK)/final.def \
	  $(addprefix --lef ,$(BOUNDARY_KIT_LEFS) $(R21_PAIR_VIEWS)/$(PAIR_TOP).lef) --csv $(R21_WIRES_CSV) \
	  > $(R21_LAYOUT_OUT)/boundary_wires.log 2>&1; \
	status=$$?; cat $(R21_LAYOUT_OUT)/boundary_wires.log; \
	if [ $$status -ne 0 ] || [ ! -s $(R21_WIRES_CSV) ] || ! grep -q '^BOUNDARY WIRES: ' $(R21_LAYOUT_OUT)/boundary_wires.log; then \
	  echo "BOUNDARY WIRES FAIL $(R21_LABEL): exit $$status, see $(R21_LAYOUT_OUT)/boundary_wires.log"; exit 1; \
	fi; \
	echo "BOUNDARY WIRES PASS $(R21_LABEL): $$(($$(wc -l < $(R21_WIRES_CSV)) - 1)) partition pins measured into $(R21_WIRES_CSV)"

# BOUNDARY SLACK
# The top's worst setup and hold through each bus at the slow corner, from
# the flow's own extraction and SDC. A negative slack fails.
R21_SLACK_SDC ?= $(R21_TOP_RESULTS)/6_final.sdc
R21_SLACK_LOG = $(R21_LAYOUT_OUT)/boundary_slack.log

boundary-slack-2-1: THREADS = $(R21_THREADS)
boundary-slack-2-1:
	@$(call require,$(R21_TOP_RESULTS)/6_final.odb $(R21_TOP_RESULTS)/6_final.spef $(R21_SLACK_SDC) $(call SLACK_LIBS,$(R21_PAIR_VIEWS)))
	@mkdir -p $(R21_LAYOUT_OUT)
	@BOUNDARY_LIBS="$(call SLACK_LIBS,$(R21_PAIR_VIEWS))" BOUNDARY_DB=$(R21_TOP_RESULTS)/6_final.odb \
	  BOUNDARY_SDC=$(R21_SLACK_SDC) BOUNDARY_SPEF=$(R21_TOP_RESULTS)/6_final.spef BOUNDARY_LABEL="$(R21_LABEL) top slow" \
	  $(PNR_RUN) $(CHECKS_DIR)/boundary_slack.tcl > $(R21_SLACK_LOG) 2>&1; \
	status=$$?; grep '^BOUNDARY SLACK' $(R21_SLACK_LOG) || tail -5 $(R21_SLACK_LOG); \
	[ $$status -eq 0 ] && grep -q '^BOUNDARY SLACK $(R21_LABEL) top slow: ' $(R21_SLACK_LOG) \
	  || { echo "BOUNDARY SLACK FAIL $(R21_LABEL): exit $$status, see $(R21_SLACK_LOG)"; exit 1; }
	@awk '/^BOUNDARY SLACK $(R21_LABEL) top slow: / { \
	    sub(/^[^:]*: /, ""); sub(/ ns$$/, ""); \
	    count = split($$0, buses, /, /); \
	    for (bus = 1; bus <= count; bus++) { \
	      split(buses[bus], words, " "); \
	      if (words[2] != "setup" || words[4] != "hold" || words[3] !~ /^-?[0-9.]+$$/ || words[5] !~ /^-?[0-9.]+$$/) \
	        unread = unread " " buses[bus]; \
	      if (words[3] < 0) bad = bad " " words[1] " setup " words[3]; \
	      if (words[5] < 0) bad = bad " " words[1] " hold " words[5]; \
	    } \
	  } \
	  END { \
	    if (count != 6 || unread != "") { print "BOUNDARY SLACK FAIL $(R21_LABEL): " count + 0 " of 6 buses, unread:" unread; exit 1 } \
	    if (bad != "") { print "BOUNDARY SLACK FAIL $(R21_LABEL): negative slack at" bad " ns"; exit 1 } \
	    print "BOUNDARY SLACK PASS $(R21_LABEL): no negative slack through the 6 buses" \
	  }' $(R21_SLACK_LOG)

# BOUNDARY BUDGET
# Each bus's share of the core period on either side of the partition pins,
# timed on the top's sign-off layout and slow-corner extraction. The
# libraries are those of sign-off's slow functional session unless
# R21_BUDGET_LIBS names them. A negative flat slack fails.
# Sign-off writes its database with OpenROAD, in a schema that the router
# refuses to read, so this session runs in OpenROAD too.
R21_BUDGET_STA ?= $(R21_TOP_SIGNOFF)/timing/func/slow_1p08V_125C/sta.tcl
R21_BUDGET_LIBS ?=
R21_BUDGET_DB ?= $(R21_TOP_SIGNOFF)/layout/final.odb
R21_BUDGET_SPEF ?= $(R21_TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef
R21_BUDGET_SDC ?= $(R21_SDC_DIR)/rmh_top_func.sdc
R21_BUDGET_UNCERTAINTY ?= 0.25
R21_BUDGET_CSV ?= $(R21_LAYOUT_OUT)/boundary_budget.csv
R21_BUDGET_BUSES := 7

boundary-budget-2-1:
	@$(call require,$(R21_BUDGET_DB) $(R21_BUDGET_SPEF) $(R21_BUDGET_SDC))
	@mkdir -p $(dir $(R21_BUDGET_CSV))
	@libs="$(R21_BUDGET_LIBS)"; \
	if [ -z "$$libs" ]; then \
	  libs=$$(sed -n 's/^set ::so::libs \[list \(.*\)\]$$/\1/p' $(R21_BUDGET_STA) 2>/dev/null | tr -d '"'); \
	fi; \
	[ -n "$$libs" ] || { echo "BOUNDARY BUDGET FAIL $(R21_LABEL): no libraries in $(R21_BUDGET_STA)"; exit 1; }; \
	for lib in $$libs; do [ -f $$lib ] || { echo "BOUNDARY BUDGET FAIL $(R21_LABEL): $$lib is missing"; exit 1; }; done; \
	rm -f $(R21_BUDGET_CSV); \
	BUDGET_LIBS="$$libs" BUDGET_DB=$(R21_BUDGET_DB) BUDGET_SPEF=$(R21_BUDGET_SPEF) BUDGET_SDC=$(R21_BUDGET_SDC) \
	  BUDGET_UNCERTAINTY=$(R21_BUDGET_UNCERTAINTY) BUDGET_CSV=$(R21_BUDGET_CSV) \
	  timeout 900 openroad -no_init -no_splash -threads $(R21_THREADS) -exit $(CHECKS_DIR)/boundary_budget.tcl \
	  > $(R21_BUDGET_CSV:.csv=.log) 2>&1; \
	status=$$?; grep '^BOUNDARY BUDGET' $(R21_BUDGET_CSV:.csv=.log) || tail -5 $(R21_BUDGET_CSV:.csv=.log); \
	[ $$status -eq 0 ] && [ -f $(R21_BUDGET_CSV) ] || { echo "BOUNDARY BUDGET FAIL $(R21_LABEL): exit $$status, see $(R21_BUDGET_CSV:.csv=.log)"; exit 1; }
	@awk -F, 'NR > 1 { rows++; if ($$6 !~ /^-?[0-9.]+$$/ || $$6 < 0) bad = bad " " $$1 " " $$6 } \
	  END { \
	    if (rows != $(R21_BUDGET_BUSES)) { print "BOUNDARY BUDGET FAIL $(R21_LABEL): " rows + 0 " of $(R21_BUDGET_BUSES) buses in $(R21_BUDGET_CSV)"; exit 1 } \
	    if (bad != "") { print "BOUNDARY BUDGET FAIL $(R21_LABEL): negative flat slack at" bad " ns"; exit 1 } \
	    print "BOUNDARY BUDGET PASS $(R21_LABEL): $(R21_BUDGET_BUSES) buses, no negative flat slack, in $(R21_BUDGET_CSV)" \
	  }' $(R21_BUDGET_CSV)
