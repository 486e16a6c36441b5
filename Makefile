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
include checks/reset_alone.mk
include checks/egress_flow.mk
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
	$(MAKE) --no-print-directory check-egress-flow-releases check-egress-flow-cases > $(CI_OUT)/egress_flow.log 2>&1 & egress=$$!; \
	wait $$top; top_status=$$?; wait $$pair; pair_status=$$?; wait $$release; release_status=$$?; \
	wait $$release_1_2; release_1_2_status=$$?; wait $$egress; egress_status=$$?; \
	tail -3 $(CI_OUT)/release_1_1.log; tail -3 $(CI_OUT)/release_1_2.log; \
	grep -E '(EGRESS FLOW|read_ahead_short|^run )' $(CI_OUT)/egress_flow.log; \
	echo "function checks: top $$top_status, partition $$pair_status, release 1.1 $$release_status, release 1.2 $$release_1_2_status, egress flow $$egress_status"; \
	[ $$top_status -eq 0 ] && [ $$pair_status -eq 0 ] && [ $$release_status -eq 0 ] && [ $$release_1_2_status -eq 0 ] \
	  && [ $$egress_status -eq 0 ]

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
# releases 2.0 to 3.0. The run has three phases. The layouts and views are
# built first, in two lanes. The sign-off command then runs on every
# configuration (1.1's to 3.0's with the release bars), within the slots
# below. Last come the project's own checks and the hand-off views of each
# release, a lane each. Failures are listed at the end and are the next
# work.
PROJECT_CHECKS := check-latency check-reset-x check-scan
SIGNOFF_FLAGS ?=
SIGNOFF_LEVELS := rmh_port_pair rmh_top rmh_port_pair_eco rmh_top_eco
R11_SIGNOFF_FLAGS ?= --release
R11_SIGNOFF_LEVELS := rmh_port_pair_1_1 rmh_top_1_1
R12_SIGNOFF_FLAGS ?= --release
R20_SIGNOFF_FLAGS ?= --release
R21_SIGNOFF_FLAGS ?= --release
R22_SIGNOFF_FLAGS ?= --release
R30_SIGNOFF_FLAGS ?= --release
SIGNOFF_LANES := $(BUILD)/signoff_lanes

# SIGN-OFF SLOTS
# A top's fault and mutant steps compile benches of about 2 GB each, as
# many at once as the run has cores. Three lanes at the machine's full core
# count once filled 47 GB, and the kernel ended three top runs. Every run
# therefore takes a slot of its kind, one or two for the partitions and as
# many for the tops. The slots' cores add up to at most the machine's, and
# at 2 GB a core they leave SIGNOFF_RESERVE_GB of the memory to the rest of
# the run.
MACHINE_CORES := $(shell nproc)
MACHINE_MEMORY_GB := $(shell awk '/^MemTotal:/ {printf "%d", $$2 / 1048576}' /proc/meminfo)
SIGNOFF_BENCH_GB ?= 2
SIGNOFF_RESERVE_GB ?= 12
SIGNOFF_CORES := $(shell awk 'BEGIN { cores = $(MACHINE_CORES); memory = int(($(MACHINE_MEMORY_GB) - $(SIGNOFF_RESERVE_GB)) / $(SIGNOFF_BENCH_GB)); \
  if (memory < cores) cores = memory; if (cores < 4) cores = 4; print cores }')
SIGNOFF_SLOTS_EACH := $(shell [ $(SIGNOFF_CORES) -ge 12 ] && echo 2 || echo 1)
SIGNOFF_PAIR_JOBS := $(shell awk 'BEGIN { jobs = int($(SIGNOFF_CORES) / 5); print jobs < 2 ? 2 : jobs }')
SIGNOFF_TOP_JOBS := $(shell awk 'BEGIN { jobs = int(($(SIGNOFF_CORES) / $(SIGNOFF_SLOTS_EACH)) - $(SIGNOFF_PAIR_JOBS)); print jobs < 2 ? 2 : jobs }')
SIGNOFF_SLOTS := $(BUILD)/signoff_slots

# $(call signoff_slot,configuration,flags): waits for a free slot of the
# configuration's kind, then runs the sign-off command in it
signoff_slot = mkdir -p $(SIGNOFF_SLOTS); \
  case $(1) in rmh_top*) slots="$(addprefix top_,$(shell seq $(SIGNOFF_SLOTS_EACH)))"; jobs=$(SIGNOFF_TOP_JOBS);; \
    *) slots="$(addprefix pair_,$(shell seq $(SIGNOFF_SLOTS_EACH)))"; jobs=$(SIGNOFF_PAIR_JOBS);; esac; \
  while :; do \
    for slot in $$slots; do \
      flock -n -E 75 $(SIGNOFF_SLOTS)/$$slot $(SIGNOFF) run signoff/$(1).toml $(2) -j $$jobs; \
      status=$$?; [ $$status -ne 75 ] && break 2; \
    done; sleep 20; \
  done; [ $$status -eq 0 ]

SIGNOFF_FLAGS_rmh_port_pair = $(SIGNOFF_FLAGS)
SIGNOFF_FLAGS_rmh_top = $(SIGNOFF_FLAGS)
SIGNOFF_FLAGS_rmh_port_pair_eco = $(SIGNOFF_FLAGS)
SIGNOFF_FLAGS_rmh_top_eco = $(SIGNOFF_FLAGS)
SIGNOFF_FLAGS_rmh_port_pair_1_1 = $(R11_SIGNOFF_FLAGS)
SIGNOFF_FLAGS_rmh_top_1_1 = $(R11_SIGNOFF_FLAGS)
SIGNOFF_FLAGS_rmh_top_1_2 = $(R12_SIGNOFF_FLAGS)
SIGNOFF_FLAGS_rmh_port_pair_2_0 = $(R20_SIGNOFF_FLAGS)
SIGNOFF_FLAGS_rmh_top_2_0 = $(R20_SIGNOFF_FLAGS)
SIGNOFF_FLAGS_rmh_port_pair_2_1 = $(R21_SIGNOFF_FLAGS)
SIGNOFF_FLAGS_rmh_top_2_1 = $(R21_SIGNOFF_FLAGS)
SIGNOFF_FLAGS_rmh_port_pair_2_2 = $(R22_SIGNOFF_FLAGS)
SIGNOFF_FLAGS_rmh_top_2_2 = $(R22_SIGNOFF_FLAGS)
SIGNOFF_FLAGS_rmh_port_pair_3_0 = $(R30_SIGNOFF_FLAGS)
SIGNOFF_FLAGS_rmh_top_3_0 = $(R30_SIGNOFF_FLAGS)
SIGNOFF_CONFIGS := rmh_port_pair rmh_port_pair_eco rmh_port_pair_1_1 rmh_port_pair_2_0 rmh_port_pair_2_1 rmh_port_pair_2_2 \
  rmh_port_pair_3_0 rmh_top rmh_top_eco rmh_top_1_1 rmh_top_1_2 rmh_top_2_0 rmh_top_2_1 rmh_top_2_2 rmh_top_3_0

.PHONY: signoff signoff-builds signoff-build-1-x signoff-build-2-x signoff-runs signoff-lanes \
  signoff-1-x signoff-after-1-x signoff-2-0 signoff-after-2-0 signoff-levels-2-0 signoff-2-1 signoff-after-2-1 signoff-levels-2-1 \
  signoff-2-2 signoff-after-2-2 signoff-levels-2-2 signoff-3-0 signoff-after-3-0 signoff-levels-3-0 \
  signoff-wait-states signoff-listed-misses signoff-levels signoff-levels-1-1 signoff-levels-1-2 signoff-checks signoff-checks-eco \
  pin-order-eco pin-order-1-1 pin-order-1-2
signoff:
	@mkdir -p $(SIGNOFF_LANES); \
	python3 $(ROOT)/checks/machine_load.py watch --pid $$$$ --csv $(SIGNOFF_LANES)/machine_load.csv & \
	echo "SIGN-OFF SLOTS: $(MACHINE_CORES) cores, $(MACHINE_MEMORY_GB) GB; $(SIGNOFF_SLOTS_EACH) slots of $(SIGNOFF_PAIR_JOBS) cores for the partitions, $(SIGNOFF_SLOTS_EACH) of $(SIGNOFF_TOP_JOBS) for the tops"; \
	fail=0; \
	$(MAKE) --no-print-directory signoff-builds || fail=1; \
	$(MAKE) --no-print-directory -k -j $(words $(SIGNOFF_CONFIGS)) signoff-runs; \
	for config in $(SIGNOFF_CONFIGS); do \
	  [ "$$(cat $(SIGNOFF_LANES)/signoff_$$config.status 2>/dev/null)" = 0 ] || { echo "FAIL sign-off of $$config"; fail=1; }; \
	done; \
	$(MAKE) --no-print-directory signoff-lanes || fail=1; \
	$(MAKE) --no-print-directory signoff-listed-misses; \
	sleep 16; python3 $(ROOT)/checks/machine_load.py summary --csv $(SIGNOFF_LANES)/machine_load.csv || fail=1; \
	[ $$fail -eq 0 ]

# BUILDS
# Releases 1.0 to 1.2 one after another, since each builds on the last,
# and the others beside them. Every flow keeps its pinned thread count, so
# the two lanes stay near the machine's cores. 2.0's layouts, which 2.1 to
# 3.0 read, come first.
signoff-builds:
	@$(MAKE) --no-print-directory source-1-1 source-1-2 eco-kit $(TB_BUILD)/kit_cells.v
	@$(MAKE) --no-print-directory pair-2-0 top-2-0
	@$(MAKE) --no-print-directory signoff-build-2-x > $(SIGNOFF_LANES)/build_2_x.log 2>&1 & lane=$$!; \
	fail=0; \
	$(MAKE) --no-print-directory signoff-build-1-x > $(SIGNOFF_LANES)/build_1_x.log 2>&1 || { echo "FAIL builds of 1.0 to 1.2"; tail -20 $(SIGNOFF_LANES)/build_1_x.log; fail=1; }; \
	wait $$lane || { echo "FAIL builds of 2.1 to 3.0"; tail -20 $(SIGNOFF_LANES)/build_2_x.log; fail=1; }; \
	[ $$fail -eq 0 ]

SIGNOFF_BUILD_1_0 := handoff-pair final-top pin-order-frozen eco-top pin-order-eco
SIGNOFF_BUILD_1_1 := source-1-1 pair-1-1 top-1-1 pin-order-1-1 $(R11_TOP_WORK)/frozen.toml
SIGNOFF_BUILD_1_2 := source-1-2 top-1-2 pin-order-1-2
SIGNOFF_BUILD_2_0 := source-1-2 eco-kit pair-2-0 top-2-0
SIGNOFF_BUILD_2_1 := source-1-2 eco-kit pair-2-1 top-2-1 $(P20_WORK)/final.gds $(T20_WORK)/final.gds
SIGNOFF_BUILD_2_2 := source-1-2 eco-kit pair-2-2 top-2-2 $(P20_WORK)/final.gds $(T20_WORK)/final.gds
SIGNOFF_BUILD_3_0 := source-1-2 eco-kit pair-3-0 top-3-0

signoff-build-1-x:
	$(MAKE) --no-print-directory $(SIGNOFF_BUILD_1_0)
	$(MAKE) --no-print-directory $(SIGNOFF_BUILD_1_1)
	$(MAKE) --no-print-directory $(SIGNOFF_BUILD_1_2)

signoff-build-2-x:
	$(MAKE) --no-print-directory $(SIGNOFF_BUILD_2_1)
	$(MAKE) --no-print-directory $(SIGNOFF_BUILD_2_2)
	$(MAKE) --no-print-directory $(SIGNOFF_BUILD_3_0)

# RUNS
# One target a configuration, each in its slot, the tops after their
# partitions, whose reports they read. A run's status goes to a file, so
# that a failed partition does not keep its top from running.
signoff-runs: $(addprefix signoff-run-,$(SIGNOFF_CONFIGS))

signoff-run-%:
	@mkdir -p $(SIGNOFF_LANES)
	@start=$$(date +%H:%M:%S); \
	{ $(call signoff_slot,$*,$(SIGNOFF_FLAGS_$*)); } > $(SIGNOFF_LANES)/signoff_$*.log 2>&1; \
	echo $$? > $(SIGNOFF_LANES)/signoff_$*.status; \
	echo "$$(grep -E '^SIGNOFF (PASS|PARTIAL|OPEN|FAIL|ERROR)' $(SIGNOFF_LANES)/signoff_$*.log | tail -1 || echo "SIGNOFF no verdict: $*") ($$start to $$(date +%H:%M:%S))"

signoff-run-rmh_top: signoff-run-rmh_port_pair
signoff-run-rmh_top_eco: signoff-run-rmh_port_pair_eco
signoff-run-rmh_top_1_1 signoff-run-rmh_top_1_2: signoff-run-rmh_port_pair_1_1
signoff-run-rmh_top_2_0: signoff-run-rmh_port_pair_2_0
signoff-run-rmh_top_2_1: signoff-run-rmh_port_pair_2_1
signoff-run-rmh_top_2_2: signoff-run-rmh_port_pair_2_2
signoff-run-rmh_top_3_0: signoff-run-rmh_port_pair_3_0

# OWN CHECKS AND VIEWS
# A lane each release, once every sign-off run has ended, since some checks
# read the runs' parasitics
SIGNOFF_AFTER := 1-x 2-0 2-1 2-2 3-0

signoff-lanes:
	@fail=0; pids=; \
	for release in $(SIGNOFF_AFTER); do \
	  $(MAKE) --no-print-directory signoff-after-$$release > $(SIGNOFF_LANES)/release_$$release.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || fail=1; done; \
	for release in $(SIGNOFF_AFTER); do \
	  echo "RELEASE $${release/-/.} (build/signoff_lanes/release_$$release.log):"; \
	  grep -E '^(SIGNOFF|FAIL|LISTED MISS|PASS [0-9.]+ own|[A-Z -]+(PASS|FAIL))' $(SIGNOFF_LANES)/release_$$release.log; \
	done; \
	[ $$fail -eq 0 ]

# Releases 1.0 to 1.2
signoff-1-x:
	@fail=0; \
	$(MAKE) --no-print-directory signoff-levels || fail=1; \
	$(MAKE) --no-print-directory signoff-levels-1-1 || fail=1; \
	$(MAKE) --no-print-directory signoff-levels-1-2 || fail=1; \
	$(MAKE) --no-print-directory signoff-after-1-x || fail=1; \
	[ $$fail -eq 0 ]

signoff-after-1-x:
	@fail=0; \
	$(MAKE) --no-print-directory signoff-checks || fail=1; \
	$(MAKE) --no-print-directory signoff-checks-eco || fail=1; \
	$(MAKE) --no-print-directory handoff-frozen handoff-eco || { echo "FAIL handoff of release 1.0"; fail=1; }; \
	$(MAKE) --no-print-directory signoff-checks-1-1 || fail=1; \
	$(MAKE) --no-print-directory handoff-1-1 || { echo "FAIL handoff of release 1.1"; fail=1; }; \
	$(MAKE) --no-print-directory signoff-checks-1-2 || fail=1; \
	$(MAKE) --no-print-directory handoff-1-2 || { echo "FAIL handoff of release 1.2"; fail=1; }; \
	$(MAKE) --no-print-directory signoff-wait-states || fail=1; \
	[ $$fail -eq 0 ]

# The register crossing's wait states on each 1.x release's RTL at 118 MHz.
# Release 2.0 has the 1.2 copy's RTL at the same period, and 2.1 to 3.0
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

# Releases 2.0 to 3.0 build on nothing but the 1.2 copy and the kit update.
# 2.1's and 2.2's frozen checks and floorplan figures read 2.0's final
# layouts. A partition's sign-off run comes first, because the top's
# configuration reads its report.
signoff-2-0 signoff-2-1 signoff-2-2 signoff-3-0: signoff-%:
	@fail=0; \
	$(MAKE) --no-print-directory signoff-levels-$* || fail=1; \
	$(MAKE) --no-print-directory signoff-after-$* || fail=1; \
	[ $$fail -eq 0 ]

signoff-after-2-0:
	@fail=0; \
	$(MAKE) --no-print-directory handoff-2-0 || { echo "FAIL handoff of release 2.0"; fail=1; }; \
	$(MAKE) --no-print-directory signoff-checks-2-0 || fail=1; \
	[ $$fail -eq 0 ]

signoff-after-2-1:
	@fail=0; \
	$(MAKE) --no-print-directory handoff-2-1 || { echo "FAIL handoff of release 2.1"; fail=1; }; \
	$(MAKE) --no-print-directory signoff-checks-2-1 || fail=1; \
	[ $$fail -eq 0 ]

signoff-after-2-2:
	@fail=0; \
	$(MAKE) --no-print-directory handoff-2-2 || { echo "FAIL handoff of release 2.2"; fail=1; }; \
	$(MAKE) --no-print-directory signoff-checks-2-2 || fail=1; \
	[ $$fail -eq 0 ]

signoff-after-3-0:
	@fail=0; \
	$(MAKE) --no-print-directory handoff || { echo "FAIL handoff of release 3.0"; fail=1; }; \
	$(MAKE) --no-print-directory signoff-checks-3-0 || fail=1; \
	[ $$fail -eq 0 ]

# $(call signoff_levels,configurations)
signoff_levels = fail=0; $(foreach level,$(1),( $(call signoff_slot,$(level),$(SIGNOFF_FLAGS_$(level))) ) || fail=1;) \
  [ $$fail -eq 0 ]

signoff-levels-2-0: $(SIGNOFF_BUILD_2_0)
	@$(call signoff_levels,rmh_port_pair_2_0 rmh_top_2_0)

signoff-levels-2-1: $(SIGNOFF_BUILD_2_1)
	@$(call signoff_levels,rmh_port_pair_2_1 rmh_top_2_1)

signoff-levels-2-2: $(SIGNOFF_BUILD_2_2)
	@$(call signoff_levels,rmh_port_pair_2_2 rmh_top_2_2)

signoff-levels-3-0: $(SIGNOFF_BUILD_3_0)
	@$(call signoff_levels,rmh_port_pair_3_0 rmh_top_3_0)

signoff-levels: $(SIGNOFF_BUILD_1_0)
	@$(call signoff_levels,$(SIGNOFF_LEVELS))

signoff-levels-1-1: $(SIGNOFF_BUILD_1_1)
	@$(call signoff_levels,$(R11_SIGNOFF_LEVELS))

signoff-levels-1-2: $(SIGNOFF_BUILD_1_2)
	@$(call signoff_levels,rmh_top_1_2)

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
