# RELEASE 2.0 OWN CHECKS
# The project's checks on release 2.0's layouts of both levels. The function
# is the 1.2 copy's, so its RTL and bench are used throughout. Included after
# checks/checks.mk, checks/layout.mk and the 2.0 flow fragments.
R20_PAIR_WORK := $(BUILD)/rmh_port_pair_2_0
R20_PAIR_RESULTS := $(R20_PAIR_WORK)/results/ihp-sg13g2/$(PAIR_TOP)/base
R20_PAIR_VIEWS := $(R20_PAIR_WORK)/views
R20_TOP_WORK := $(BUILD)/rmh_top_2_0
R20_TOP_RESULTS := $(R20_TOP_WORK)/results/ihp-sg13g2/rmh_top/base

# Levels of the simulation checks: the routed partition inside the RTL top,
# and the whole routed design
R20_CHECK_LEVELS ?= rmh_port_pair rmh_top

R20_CHECK_VARS = CHECKS_BUILD=$(BUILD)/checks_sim_2_0 CHECK_RTL_DIR=$(R12_SRC) \
  PAIR_FINAL_NETLIST=$(R20_PAIR_VIEWS)/$(PAIR_TOP).v PAIR_FINAL_SPEF=$(R20_PAIR_VIEWS)/$(PAIR_TOP).spef \
  TOP_FINAL_NETLIST=$(R20_TOP_RESULTS)/6_final.v TOP_FINAL_SPEF=$(R20_TOP_RESULTS)/6_final.spef \
  CHECK_BENCH="$(addprefix $(R12_SRC)/,$(TB_FILES))"
R20_LAYOUT_VARS = CHECKS_OUT=$(BUILD)/checks_layout_2_0 CHECKS_PAIR_WORK=$(R20_PAIR_WORK) \
  CHECKS_TOP_WORK=$(R20_TOP_WORK) CHECKS_PAIR_LEF=$(R20_PAIR_VIEWS)/$(PAIR_TOP).lef \
  FLAT_PAIR_SIGNOFF=$(BUILD)/signoff/rmh_port_pair_2_0 FLAT_TOP_SIGNOFF=$(BUILD)/signoff/rmh_top_2_0

.PHONY: signoff-checks-2-0 check-flat-timing-2-0 check-floorplan-figures-2-0 check-floorplan-figures-2-0-cases \
  check-banned-2-0

# The reset-starts and counter benches run in folders of their own, since
# release 1.2's own checks run the same benches beside these in make signoff.
signoff-checks-2-0: source-1-2
	@fail=0; \
	for level in $(R20_CHECK_LEVELS); do for check in $(PROJECT_CHECKS); do \
	  $(MAKE) --no-print-directory $$check LEVEL=$$level $(R20_CHECK_VARS) || { echo "FAIL 2.0 $$check $$level"; fail=1; }; \
	done; done; \
	$(MAKE) --no-print-directory check-idle-power $(R20_CHECK_VARS) || { echo "FAIL 2.0 check-idle-power"; fail=1; }; \
	for check in check-flat-timing-2-0 check-tm2-spacing check-clock-slew; do \
	  $(MAKE) --no-print-directory $$check $(R20_LAYOUT_VARS) || { echo "FAIL 2.0 $$check"; fail=1; }; \
	done; \
	for check in check-floorplan-figures-2-0 check-floorplan-figures-2-0-cases check-banned-2-0 check-handoff-sdc; do \
	  $(MAKE) --no-print-directory $$check HANDOFF_SOURCE=release_2_0 || { echo "FAIL 2.0 $$check"; fail=1; }; \
	done; \
	$(MAKE) --no-print-directory check-reset-starts RESET_STARTS_BUILD=$(BUILD)/reset_starts_2_0 \
	  || { echo "FAIL 2.0 check-reset-starts"; fail=1; }; \
	$(MAKE) --no-print-directory check-counters COUNTERS_COPY=source-1-2 COUNTERS_SOURCE=$(R12_SRC) \
	  COUNTERS_BUILD=$(BUILD)/checks_sim_2_0/counters || { echo "FAIL 2.0 check-counters"; fail=1; }; \
	[ $$fail -eq 0 ]

# FLAT TIMING
# Every mode and corner, the partition alone and then the whole design, each
# from its own sign-off run's netlist and parasitics.
R20_FLAT_LEVELS ?= pair top

check-flat-timing-2-0:
	@fail=0; for level in $(R20_FLAT_LEVELS); do \
	  $(MAKE) --no-print-directory check-flat-timing FLAT_LEVEL=$$level $(R20_LAYOUT_VARS) \
	    || { echo "FAIL 2.0 flat timing, level $$level"; fail=1; }; \
	done; [ $$fail -eq 0 ]

# FLOORPLAN FIGURES
# The 1.x script reads two SRAM rows and a south band, so 2.0 has its own.
R20_FIGURES_OUT := $(BUILD)/checks_layout_2_0
R20_FIGURES_LEVELS ?= pair top
R20_FIGURES_SCRIPT := $(CHECKS_DIR)/floorplan_figures_2_0.tcl
R20_FIGURES_LEFS := $(CHECKS_LEFS)
R20_FIGURES_DEF_pair ?= $(R20_PAIR_WORK)/final.def
R20_FIGURES_DEF_top ?= $(R20_TOP_WORK)/final.def
R20_FIGURES_NETLIST_pair ?= $(R20_PAIR_WORK)/synth.v
R20_FIGURES_NETLIST_top ?= $(R20_TOP_WORK)/synth.v
R20_FIGURES_LEFS_pair := $(R20_FIGURES_LEFS)
R20_FIGURES_LEFS_top := $(R20_FIGURES_LEFS) $(R20_PAIR_VIEWS)/$(PAIR_TOP).lef

# $(call figures_run,level,def,netlist,log). A later release can set
# R20_FIGURES_ENV to judge more of its figures.
R20_FIGURES_ENV ?=
figures_run = $(R20_FIGURES_ENV) FIGURES_LEVEL=$(1) FIGURES_DEF=$(2) FIGURES_NETLIST=$(3) FIGURES_LEFS="$(R20_FIGURES_LEFS_$(1))" \
  timeout 900 openroad -no_init -no_splash -exit $(R20_FIGURES_SCRIPT) > $(4) 2>&1

check-floorplan-figures-2-0:
	@mkdir -p $(R20_FIGURES_OUT)
	@fail=0; \
	$(foreach level,$(R20_FIGURES_LEVELS), \
	  $(call figures_run,$(level),$(R20_FIGURES_DEF_$(level)),$(R20_FIGURES_NETLIST_$(level)),$(R20_FIGURES_OUT)/figures_$(level).log); \
	  status=$$?; \
	  grep -E '^($(level):|ok:|MISS|FIGURES| )' $(R20_FIGURES_OUT)/figures_$(level).log; \
	  verdict=$$(grep -E '^Floorplan figures (PASS|FAIL)' $(R20_FIGURES_OUT)/figures_$(level).log); \
	  echo "$${verdict:-Floorplan figures FAIL at the $(level) level: no verdict, exit $$status}"; \
	  if [ $$status -ne 0 ] || ! echo "$$verdict" | grep -q PASS; then fail=1; fi;) \
	[ $$fail -eq 0 ]

# Bad inputs, each of which the script must fail with its own miss: the
# partition with its first egress SRAM turned the wrong way, its synthesized
# netlist with a cell that no LEF holds, and the top with its north-east
# partition unmirrored.
R20_FIGURES_CASES := $(R20_FIGURES_OUT)/cases

check-floorplan-figures-2-0-cases:
	@mkdir -p $(R20_FIGURES_CASES)
	@sed -E '/^ *- u_a_egress[^ ]*u_macro /s/\) W ;/) E ;/' $(R20_FIGURES_DEF_pair) > $(R20_FIGURES_CASES)/sram_turned.def
	@sed -E '0,/^ *sg13g2_mux2_1 /s//  sg13g2_mux9_1 /' $(R20_FIGURES_NETLIST_pair) > $(R20_FIGURES_CASES)/unknown_cell.v
	@sed -E '/^ *- u_pair2 /s/\) FN ;/) N ;/' $(R20_FIGURES_DEF_top) > $(R20_FIGURES_CASES)/partition_unmirrored.def
	@fail=0; \
	for case in "pair|sram_turned.def|$(R20_FIGURES_NETLIST_pair)|u_a_egress.* is R270, planned R90" \
	  "pair|$(R20_FIGURES_DEF_pair)|$(R20_FIGURES_CASES)/unknown_cell.v|in no LEF: sg13g2_mux9_1" \
	  "top|partition_unmirrored.def|$(R20_FIGURES_NETLIST_top)|u_pair2 is R0, planned MY"; do \
	  level=$${case%%|*}; rest=$${case#*|}; def=$${rest%%|*}; rest=$${rest#*|}; netlist=$${rest%%|*}; miss=$${rest#*|}; \
	  case $$def in /*) ;; *) def=$(R20_FIGURES_CASES)/$$def;; esac; \
	  lefs="$(R20_FIGURES_LEFS_pair)"; [ $$level = top ] && lefs="$(R20_FIGURES_LEFS_top)"; \
	  FIGURES_LEVEL=$$level FIGURES_DEF=$$def FIGURES_NETLIST=$$netlist FIGURES_LEFS="$$lefs" \
	    timeout 900 openroad -no_init -no_splash -exit $(R20_FIGURES_SCRIPT) > $(R20_FIGURES_CASES)/last.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 1 ] && grep -q -E "^MISS: .*$$miss" $(R20_FIGURES_CASES)/last.log \
	    && grep -q '^Floorplan figures FAIL' $(R20_FIGURES_CASES)/last.log; then \
	    echo "caught $$(basename $$def) with $$(basename $$netlist): $$(grep -m1 -E "^MISS: .*$$miss" $(R20_FIGURES_CASES)/last.log)"; \
	  else \
	    fail=1; echo "MISSED $$(basename $$def) with $$(basename $$netlist), exit $$status"; \
	  fi; \
	done; \
	[ $$fail -eq 0 ]

# BANNED CELLS
# The kit update's don't-use cells in neither level's routed netlist
R20_BANNED_NETLISTS ?= $(R20_PAIR_RESULTS)/6_final.v $(R20_TOP_RESULTS)/6_final.v

check-banned-2-0:
	tclsh $(ROOT)/eco/check_banned.tcl $(ECO_KIT)/dont_use.txt $(R20_BANNED_NETLISTS)
