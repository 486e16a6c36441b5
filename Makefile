# Dochart-RMH build
# Tool commands live in tools/tools.mk; each part of the work adds its targets by include.

SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := $(ROOT)/build

include tools/tools.mk
include model/model.mk
include tb/bench.mk
include tb/gate_idle.mk
include flow/gds.mk
include flow/rmh_port_pair.mk
include flow/rmh_top.mk
include eco/eco.mk
include eco/release_1_1/source.mk
include eco/release_1_1/pair.mk
include eco/release_1_1/top.mk
include eco/release_1_2/source.mk
include eco/release_1_2/top.mk
include eco/release_1_2/mask.mk
include flow/rmh_port_pair_2_0.mk
include flow/rmh_top_2_0.mk
include flow/rmh_port_pair_2_1.mk
include flow/rmh_top_2_1.mk
include flow/rmh_port_pair_2_2.mk
include flow/rmh_top_2_2.mk
include flow/rmh_port_pair_3_0.mk
include flow/rmh_top_3_0.mk
include tb/reset_starts.mk
include flow/handoff.mk
include checks/checks.mk
include checks/current_density.mk
include checks/layout.mk
include checks/boundary_wires.mk
include checks/release_2_0.mk
include checks/baseline_2_1.mk
include checks/release_2_1.mk
include checks/release_2_2.mk
include checks/release_3_0.mk
include checks/power_breakdown.mk

.PHONY: help
help:
	@echo "make model | bench | bench-quick RUN=... | sim-four-state | place-pair | equiv-pair | place-top | ci"

# CONTINUOUS INTEGRATION
# Sign-off's function checks at both levels of releases 1.0 and 1.1 and on
# release 1.2's top, with the counter bench on the 1.1 and 1.2 copies, and
# beside them release 3.0's partition flow to its hand-off views with the
# placement's own checks, equivalence of the placed netlist, and the early
# sign-off of both 3.0 levels. Releases 2.0 to 3.0 have the 1.2 copy's
# function. The partition is routed, because the floorplan figures read its
# wiring and the top's synthesis its views.
CI_OUT := $(BUILD)/ci
SIGNOFF := signoff
comma := ,
FUNCTION_CHECKS := lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants

define signoff_only
$(SIGNOFF) run signoff/$(1).toml $(2) --out $(CI_OUT)/$(3) > $(CI_OUT)/$(3).log 2>&1; \
  status=$$?; tail -3 $(CI_OUT)/$(3).log; \
  verdict=$$(grep -E '^SIGNOFF (PASS|PARTIAL|OPEN|FAIL|ERROR)' $(CI_OUT)/$(3).log | tail -1); \
  case "$$verdict" in "SIGNOFF PASS"*|"SIGNOFF PARTIAL"*) [ $$status -eq 0 ];; *) false;; esac
endef

.PHONY: ci ci-function ci-layout ci-early ci-layout-early
ci:
	@mkdir -p $(CI_OUT)
	@$(MAKE) --no-print-directory source-1-1 source-1-2 eco-kit $(TB_BUILD)/kit_cells.v
	@$(MAKE) --no-print-directory ci-layout-early > $(CI_OUT)/layout.log 2>&1 & layout=$$!; \
	$(MAKE) --no-print-directory ci-function; function_status=$$?; \
	wait $$layout; layout_status=$$?; \
	grep -E '^(SIGNOFF|PASS|FAIL|Floorplan figures)|check (passed|failed)' $(CI_OUT)/layout.log; \
	[ $$layout_status -eq 0 ] || tail -40 $(CI_OUT)/layout.log; \
	echo "function checks $$function_status, layout and early sign-off $$layout_status"; \
	[ $$function_status -eq 0 ] && [ $$layout_status -eq 0 ]

# The 3.0 partition's flow and the early sign-off run beside the function
# checks.
ci-layout-early: ci-layout ci-early

# The releases' copies, the kit update and the bench's cell file are made
# first, since the parallel runs below all read them.
ci-function: source-1-1 source-1-2 eco-kit $(TB_BUILD)/kit_cells.v
	@mkdir -p $(CI_OUT)
	@( $(call signoff_only,rmh_top,--only $(FUNCTION_CHECKS) -j 4,top_function) ) & top=$$!; \
	( $(call signoff_only,rmh_port_pair,--only $(FUNCTION_CHECKS) -j 2,pair_function) ) & pair=$$!; \
	$(MAKE) --no-print-directory ci-1-1 CI_1_1_JOBS=3 > $(CI_OUT)/release_1_1.log 2>&1 & release=$$!; \
	$(MAKE) --no-print-directory ci-1-2 CI_1_2_JOBS=4 > $(CI_OUT)/release_1_2.log 2>&1 & release_1_2=$$!; \
	wait $$top; top_status=$$?; wait $$pair; pair_status=$$?; wait $$release; release_status=$$?; \
	wait $$release_1_2; release_1_2_status=$$?; \
	tail -3 $(CI_OUT)/release_1_1.log; tail -3 $(CI_OUT)/release_1_2.log; \
	echo "function checks: top $$top_status, partition $$pair_status, release 1.1 $$release_status, release 1.2 $$release_1_2_status"; \
	[ $$top_status -eq 0 ] && [ $$pair_status -eq 0 ] && [ $$release_status -eq 0 ] && [ $$release_1_2_status -eq 0 ]

ci-layout: equiv-pair-3-0 $(P30_WORK)/final.gds
	$(MAKE) --no-print-directory check-floorplan-figures-3-0 R21_FIGURES_LEVELS=pair \
	  R21_FIGURES_OUT=$(CI_OUT)/figures_3_0

ci-early: place-pair-3-0 synth-top-3-0
	@mkdir -p $(CI_OUT)
	@$(call signoff_only,rmh_port_pair_3_0,--early $(P30_WORK)/place.def,pair_3_0_early)
	@$(call signoff_only,rmh_top_3_0,--early $(T30_NETLIST),top_3_0_early)

# SIGN-OFF
# Every release from the committed files to GDS: release 1.0's frozen design
# and kit-update ECO, release 1.1's ECO on top of them, release 1.2's
# metal-only ECO of 1.1's top, and the new layouts of both levels of
# releases 2.0 and 2.1. The sign-off command runs on every configuration
# (1.1's, 1.2's, 2.0's and 2.1's with the release bars), then the project's
# own checks on each design, and the hand-off views. The release copies and
# the kit update, which every lane reads, are made first. Failures are
# listed at the end and are the next work.
PROJECT_CHECKS := check-latency check-reset-x check-scan
SIGNOFF_FLAGS ?=
SIGNOFF_LEVELS := rmh_port_pair rmh_top rmh_port_pair_eco rmh_top_eco
R11_SIGNOFF_FLAGS ?= --release
R11_SIGNOFF_LEVELS := rmh_port_pair_1_1 rmh_top_1_1
R12_SIGNOFF_FLAGS ?= --release
R20_SIGNOFF_FLAGS ?= --release
R21_SIGNOFF_FLAGS ?= --release
R22_SIGNOFF_FLAGS ?= --release
SIGNOFF_LANES := $(BUILD)/signoff_lanes

.PHONY: signoff signoff-1-x signoff-2-0 signoff-levels-2-0 signoff-2-1 signoff-levels-2-1 signoff-2-2 signoff-levels-2-2 \
  signoff-wait-states signoff-listed-misses signoff-levels signoff-levels-1-1 signoff-levels-1-2 signoff-checks signoff-checks-eco pin-order-eco pin-order-1-1 pin-order-1-2
signoff:
	@mkdir -p $(SIGNOFF_LANES)
	@$(MAKE) --no-print-directory source-1-1 source-1-2 eco-kit $(TB_BUILD)/kit_cells.v
	@$(MAKE) --no-print-directory pair-2-0 top-2-0
	@( status=0; \
	  $(MAKE) --no-print-directory signoff-2-2 > $(SIGNOFF_LANES)/release_2_2.log 2>&1 || status=1; \
	  $(MAKE) --no-print-directory signoff-2-0 > $(SIGNOFF_LANES)/release_2_0.log 2>&1 || status=1; \
	  exit $$status ) & lane_2_x=$$!; \
	$(MAKE) --no-print-directory signoff-2-1 > $(SIGNOFF_LANES)/release_2_1.log 2>&1 & lane_2_1=$$!; \
	fail=0; \
	$(MAKE) --no-print-directory signoff-1-x || fail=1; \
	wait $$lane_2_x || fail=1; \
	wait $$lane_2_1 || fail=1; \
	for release in 2_0 2_1 2_2; do \
	  echo "RELEASE $${release/_/.} (build/signoff_lanes/release_$$release.log):"; \
	  grep -E '^(SIGNOFF|FAIL|LISTED MISS|[A-Z -]+(PASS|FAIL))' $(SIGNOFF_LANES)/release_$$release.log; \
	done; \
	$(MAKE) --no-print-directory signoff-listed-misses; \
	[ $$fail -eq 0 ]

# Releases 1.0 to 1.2, one after another, since each builds on the last
signoff-1-x:
	@fail=0; \
	$(MAKE) --no-print-directory signoff-levels || fail=1; \
	$(MAKE) --no-print-directory signoff-checks || fail=1; \
	$(MAKE) --no-print-directory signoff-checks-eco || fail=1; \
	$(MAKE) --no-print-directory handoff-frozen handoff-eco || { echo "FAIL handoff of release 1.0"; fail=1; }; \
	$(MAKE) --no-print-directory signoff-levels-1-1 || fail=1; \
	$(MAKE) --no-print-directory signoff-checks-1-1 || fail=1; \
	$(MAKE) --no-print-directory handoff-1-1 || { echo "FAIL handoff of release 1.1"; fail=1; }; \
	$(MAKE) --no-print-directory signoff-levels-1-2 || fail=1; \
	$(MAKE) --no-print-directory signoff-checks-1-2 || fail=1; \
	$(MAKE) --no-print-directory handoff-1-2 || { echo "FAIL handoff of release 1.2"; fail=1; }; \
	$(MAKE) --no-print-directory signoff-wait-states || fail=1; \
	[ $$fail -eq 0 ]

# The register crossing's wait states on each 1.x release's RTL at 118 MHz.
# Release 2.0 has the 1.2 copy's RTL at the same period, and 2.1 and 2.2
# run the check at 7.69 ns among their own checks.
AHB_WAIT_RELEASES := 1.0,$(ROOT), 1.1,$(R11_SRC),source-1-1 1.2-and-2.0,$(R12_SRC),source-1-2

signoff-wait-states:
	@fail=0; for entry in $(AHB_WAIT_RELEASES); do \
	  IFS=, read -r label source copy <<< "$$entry"; \
	  if $(MAKE) --no-print-directory check-ahb-wait AHB_WAIT_PERIOD=$(TB_PERIOD) AHB_WAIT_SOURCE=$$source \
	    AHB_WAIT_COPY=$$copy AHB_WAIT_OUT=$(BUILD)/checks_sim_wait_states/$$label; then \
	    echo "PASS $$label check-ahb-wait"; \
	  else echo "FAIL $$label check-ahb-wait"; fail=1; fi; \
	done; [ $$fail -eq 0 ]

# LISTED MISSES
# The scan enable's hold at a clk_fabric edge on every top before 2.2, which
# the integration notes' tester rule covers. Reported, and never a failure
# of the run.
SCAN_ENABLE_MISSES := rmh_top rmh_top_eco rmh_top_1_1 rmh_top_1_2 rmh_top_2_0 rmh_top_2_1

signoff-listed-misses:
	@for top in $(SCAN_ENABLE_MISSES); do \
	  if $(MAKE) --no-print-directory scan-enable-fabric SCAN_ENABLE_TOPS=$$top > /dev/null 2>&1; then \
	    echo "LISTED MISS scan-enable-fabric $$top now passes"; \
	  else echo "LISTED MISS scan-enable-fabric $$top"; fi; \
	  for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	    grep -h '^SCAN ENABLE' $(B21_COMPARE)/scan_enable_$${top}_$$corner.log || echo "SCAN ENABLE $$top $$corner: no result"; \
	  done; \
	done

# Releases 2.0 and 2.1 build on nothing but the 1.2 copy and the kit update,
# so they run beside the others, each in a lane of its own. 2.1's frozen
# check and floorplan figures read 2.0's final layouts, which are made
# before the lanes start. A partition's sign-off run comes first, because
# the top's configuration reads its report.
signoff-2-0:
	@fail=0; \
	$(MAKE) --no-print-directory signoff-levels-2-0 || fail=1; \
	$(MAKE) --no-print-directory handoff-2-0 || { echo "FAIL handoff of release 2.0"; fail=1; }; \
	$(MAKE) --no-print-directory signoff-checks-2-0 || fail=1; \
	[ $$fail -eq 0 ]

signoff-levels-2-0: source-1-2 eco-kit pair-2-0 top-2-0
	@fail=0; for level in rmh_port_pair_2_0 rmh_top_2_0; do \
	  $(SIGNOFF) run signoff/$$level.toml $(R20_SIGNOFF_FLAGS) || fail=1; \
	done; [ $$fail -eq 0 ]

signoff-2-1:
	@fail=0; \
	$(MAKE) --no-print-directory signoff-levels-2-1 || fail=1; \
	$(MAKE) --no-print-directory handoff-2-1 || { echo "FAIL handoff of release 2.1"; fail=1; }; \
	$(MAKE) --no-print-directory signoff-checks-2-1 || fail=1; \
	[ $$fail -eq 0 ]

signoff-levels-2-1: source-1-2 eco-kit pair-2-1 top-2-1 $(P20_WORK)/final.gds $(T20_WORK)/final.gds
	@fail=0; for level in rmh_port_pair_2_1 rmh_top_2_1; do \
	  $(SIGNOFF) run signoff/$$level.toml $(R21_SIGNOFF_FLAGS) || fail=1; \
	done; [ $$fail -eq 0 ]

signoff-2-2:
	@fail=0; \
	$(MAKE) --no-print-directory signoff-levels-2-2 || fail=1; \
	$(MAKE) --no-print-directory handoff || { echo "FAIL handoff of release 2.2"; fail=1; }; \
	$(MAKE) --no-print-directory signoff-checks-2-2 || fail=1; \
	[ $$fail -eq 0 ]

signoff-levels-2-2: source-1-2 eco-kit pair-2-2 top-2-2 $(P20_WORK)/final.gds $(T20_WORK)/final.gds
	@fail=0; for level in rmh_port_pair_2_2 rmh_top_2_2; do \
	  $(SIGNOFF) run signoff/$$level.toml $(R22_SIGNOFF_FLAGS) || fail=1; \
	done; [ $$fail -eq 0 ]

signoff-levels: handoff-pair final-top pin-order-frozen eco-top pin-order-eco
	@fail=0; for level in $(SIGNOFF_LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml $(SIGNOFF_FLAGS) || fail=1; \
	done; [ $$fail -eq 0 ]

signoff-levels-1-1: source-1-1 pair-1-1 top-1-1 pin-order-1-1 $(R11_TOP_WORK)/frozen.toml
	@fail=0; for level in $(R11_SIGNOFF_LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml $(R11_SIGNOFF_FLAGS) || fail=1; \
	done; [ $$fail -eq 0 ]

signoff-levels-1-2: source-1-2 top-1-2 pin-order-1-2
	$(SIGNOFF) run signoff/rmh_top_1_2.toml $(R12_SIGNOFF_FLAGS)

pin-order-1-2: top-1-2
	$(MAKE) --no-print-directory pin-order HANDOFF_SOURCE=release_1_2

pin-order-eco: eco-top
	$(MAKE) --no-print-directory pin-order HANDOFF_SOURCE=eco

pin-order-1-1: top-1-1
	$(MAKE) --no-print-directory pin-order HANDOFF_SOURCE=release_1_1

signoff-checks:
	@fail=0; for level in rmh_port_pair rmh_top; do for check in $(PROJECT_CHECKS); do \
	  $(MAKE) --no-print-directory $$check LEVEL=$$level || { echo "FAIL $$check $$level"; fail=1; }; \
	done; done; \
	$(MAKE) --no-print-directory check-idle-power || { echo "FAIL check-idle-power"; fail=1; }; \
	$(MAKE) --no-print-directory check-layout || { echo "FAIL check-layout"; fail=1; }; \
	[ $$fail -eq 0 ]

# The ECO's netlists, parasitics and layouts through the same checks. Its
# RTL is the frozen design's, so the whole design is simulated at once.
ECO_CHECK_VARS = CHECKS_BUILD=$(BUILD)/checks_sim_eco \
  PAIR_FINAL_NETLIST=$(ECO_PAIR_VIEWS)/$(PAIR_TOP).v PAIR_FINAL_SPEF=$(ECO_PAIR_VIEWS)/$(PAIR_TOP).spef \
  TOP_FINAL_NETLIST=$(ECO_TOP_RESULTS)/6_final.v TOP_FINAL_SPEF=$(ECO_TOP_RESULTS)/6_final.spef
ECO_LAYOUT_VARS = CHECKS_OUT=$(BUILD)/checks_layout_eco CHECKS_PAIR_WORK=$(ECO_PAIR_WORK) \
  CHECKS_TOP_WORK=$(ECO_TOP_WORK) CHECKS_PAIR_LEF=$(ECO_PAIR_VIEWS)/$(PAIR_TOP).lef \
  FIGURES_PAIR_NETLIST=$(PAIR_RESULTS)/1_2_yosys.v \
  FLAT_PAIR_SIGNOFF=$(BUILD)/signoff/rmh_port_pair_eco FLAT_TOP_SIGNOFF=$(BUILD)/signoff/rmh_top_eco

signoff-checks-eco:
	@fail=0; for check in $(PROJECT_CHECKS); do \
	  $(MAKE) --no-print-directory $$check LEVEL=rmh_top $(ECO_CHECK_VARS) || { echo "FAIL ECO $$check"; fail=1; }; \
	done; \
	$(MAKE) --no-print-directory check-idle-power $(ECO_CHECK_VARS) || { echo "FAIL ECO check-idle-power"; fail=1; }; \
	$(MAKE) --no-print-directory check-layout $(ECO_LAYOUT_VARS) || { echo "FAIL ECO check-layout"; fail=1; }; \
	for check in check-eco-pair check-eco-top; do \
	  $(MAKE) --no-print-directory $$check || { echo "FAIL $$check"; fail=1; }; \
	done; \
	[ $$fail -eq 0 ]
