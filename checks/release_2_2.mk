# RELEASE 2.2 OWN CHECKS
# Release 2.1's checks on release 2.2's layouts, constraints and sign-off
# runs, each in a 2.2 folder, and the idle-power check with the bounds of
# the power recovery. Each 2.1 check also stands under its 2.2 name.
R22_LOAD_MAX_MW := 62.5
R22_IDLE_MAX_MW := 6.63

R22_VARS = R21_LABEL=2.2 R21_SUFFIX=-2-2 R21_PAIR_WORK=$(P22_WORK) R21_TOP_WORK=$(T22_WORK) \
  R21_PAIR_SIGNOFF=$(BUILD)/signoff/rmh_port_pair_2_2 R21_TOP_SIGNOFF=$(BUILD)/signoff/rmh_top_2_2 \
  R21_SDC_DIR=$(ROOT)/constraints/release_2_2 R21_SIM_OUT=$(BUILD)/checks_sim_2_2 \
  R21_LAYOUT_OUT=$(BUILD)/checks_layout_2_2 R21_RESET_STARTS_OUT=$(BUILD)/reset_starts_2_2 \
  R21_HANDOFF_SOURCE=release_2_2 AHB_WAIT_OUT=$(BUILD)/checks_sim_2_2/ahb_wait \
  R21_POWER_BOUNDS="--load-max-mw $(R22_LOAD_MAX_MW) --idle-max-mw $(R22_IDLE_MAX_MW)" \
  R21_MORE_CHECKS="$(R22_MORE_CHECKS)" R21_LISTED_MISSES=check-floorplan-figures-2-1

R22_MORE_CHECKS := check-floorplan-figures-2-2-utilization check-idle-power-bounds-cases scan-enable-fabric-2-2 check-current-density-2-2 \
  check-current-density-cases-2-2

.PHONY: signoff-checks-2-2 $(R22_MORE_CHECKS) $(subst -2-1,-2-2,$(filter %-2-1,$(R21_OWN_CHECKS)))

signoff-checks-2-2:
	@$(MAKE) --no-print-directory signoff-checks-2-1 $(R22_VARS)

.PHONY: check-idle-power-2-2
check-idle-power-2-2:
	@$(MAKE) --no-print-directory check-idle-power-2-1 $(R22_VARS)

$(foreach check,$(filter %-2-1,$(R21_OWN_CHECKS)),$(eval $(subst -2-1,-2-2,$(check)): ; @$$(MAKE) --no-print-directory $(check) $$(R22_VARS)))

# FLOORPLAN FIGURES
# Gating took the hold multiplexers out of 2.2's netlist, which fills 2.0's
# fixed outline to about 44.5%, under the 52% that it was sized for. The
# figures check then misses the starting utilization, a listed miss. This
# check passes only while that is its only miss at each level.
R22_FIGURES_LOG = $(BUILD)/checks_layout_2_2/figures_utilization.log
R22_FIGURES_LEVELS ?= pair top

check-floorplan-figures-2-2-utilization:
	@mkdir -p $(dir $(R22_FIGURES_LOG))
	@$(MAKE) --no-print-directory check-floorplan-figures-2-1 $(R22_VARS) R21_FIGURES_LEVELS="$(R22_FIGURES_LEVELS)" \
	  R21_FIGURES_OUT=$(dir $(R22_FIGURES_LOG))figures_utilization > $(R22_FIGURES_LOG) 2>&1; \
	status=$$?; misses=$$(grep -c '^MISS' $(R22_FIGURES_LOG)); \
	utilization=$$(grep -c '^MISS: starting utilization' $(R22_FIGURES_LOG)); \
	grep -E '^(MISS|Floorplan figures)' $(R22_FIGURES_LOG); \
	if [ $$status -eq 0 ]; then \
	  echo "FLOORPLAN FIGURES 2.2: no miss, the utilization is back in range"; \
	elif [ $$misses -ge 1 ] && [ $$misses -eq $$utilization ]; then \
	  echo "FLOORPLAN FIGURES 2.2: the starting utilization is the only miss (listed)"; \
	else \
	  echo "FLOORPLAN FIGURES FAIL 2.2: $$misses misses, $$utilization of them the utilization"; exit 1; \
	fi

# IDLE-POWER BOUNDS
# Release 2.1's own windows (the idle-power check's outputs in the release
# run release_2_1, kept in tests/cases) are over 2.2's full-load bound, so
# the ratio script must fail on them.
R22_BOUNDS_CASE := $(ROOT)/tests/cases/idle_power_release_2_1
R22_BOUNDS_LOG = $(BUILD)/checks_sim_2_2/idle_power_bounds_case.log

check-idle-power-bounds-cases:
	@mkdir -p $(dir $(R22_BOUNDS_LOG))
	@python3 $(ROOT)/checks/power_ratio.py --idle $(R22_BOUNDS_CASE)_idle.json --load $(R22_BOUNDS_CASE)_load.json \
	  --idle-levels $(R22_BOUNDS_CASE)_idle_levels.json --load-levels $(R22_BOUNDS_CASE)_load_levels.json \
	  --limit $(IDLE_POWER_LIMIT) --load-max-mw $(R22_LOAD_MAX_MW) --idle-max-mw $(R22_IDLE_MAX_MW) \
	  > $(R22_BOUNDS_LOG) 2>&1; \
	status=$$?; verdict=$$(tail -1 $(R22_BOUNDS_LOG)); \
	if [ $$status -eq 1 ] && echo "$$verdict" | grep -q '^IDLE POWER FAIL: .*full load over $(R22_LOAD_MAX_MW)'; then \
	  echo "caught release 2.1's windows: $$verdict"; \
	else \
	  echo "MISSED release 2.1's windows, exit $$status: $$verdict"; exit 1; \
	fi

# CURRENT DENSITY
check-current-density-cases-2-2:
	@$(MAKE) --no-print-directory check-current-density-cases CD_RELEASE=2_2

# SCAN ENABLE AGAINST THE FABRIC CLOCK
scan-enable-fabric-2-2:
	@$(MAKE) --no-print-directory scan-enable-fabric SCAN_ENABLE_TOPS=rmh_top_2_2

# 2.1 AGAINST 2.2
# Sign-off's figures of both releases' levels side by side
R22_COMPARE := $(BUILD)/checks_layout_2_2/compare

.PHONY: compare-2-2
compare-2-2:
	@mkdir -p $(R22_COMPARE)
	python3 $(ROOT)/checks/layout/release_table.py --labels 2.1 2.2 \
	  --pair-reports $(BUILD)/signoff/rmh_port_pair_2_1/report.json $(BUILD)/signoff/rmh_port_pair_2_2/report.json \
	  --top-reports $(BUILD)/signoff/rmh_top_2_1/report.json $(BUILD)/signoff/rmh_top_2_2/report.json \
	  --pair-netlists $(P21_RESULTS)/6_final.v $(P22_RESULTS)/6_final.v \
	  --top-netlists $(T21_RESULTS)/6_final.v $(T22_RESULTS)/6_final.v --out $(R22_COMPARE)/release_table.rst
