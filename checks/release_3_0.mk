# RELEASE 3.0 OWN CHECKS
# Release 2.2's list on release 3.0's layouts and sign-off runs, each in a
# 3.0 folder. The idle-power check takes the bounds of the area recovery,
# and the floorplan figures also judge the centre column and the
# partitions' PCS pins. The macro-places checks hold a layout to 2.0's
# places, which the new footprint leaves, so they are not run.
R30_LOAD_MAX_MW := 57.7
R30_IDLE_MAX_MW := 5.05
R30_SETUP_MARGIN := 0.10
R30_HOLD_MARGIN := 0.05

R30_VARS = R21_LABEL=3.0 R21_SUFFIX=-3-0 R21_PAIR_WORK=$(P30_WORK) R21_TOP_WORK=$(T30_WORK) \
  R21_PAIR_SIGNOFF=$(BUILD)/signoff/rmh_port_pair_3_0 R21_TOP_SIGNOFF=$(BUILD)/signoff/rmh_top_3_0 \
  R21_SDC_DIR=$(ROOT)/constraints/release_3_0 R21_SIM_OUT=$(BUILD)/checks_sim_3_0 \
  R21_LAYOUT_OUT=$(BUILD)/checks_layout_3_0 R21_RESET_STARTS_OUT=$(BUILD)/reset_starts_3_0 \
  R21_HANDOFF_SOURCE=release_3_0 AHB_WAIT_OUT=$(BUILD)/checks_sim_3_0/ahb_wait \
  R21_POWER_BOUNDS="--load-max-mw $(R30_LOAD_MAX_MW) --idle-max-mw $(R30_IDLE_MAX_MW)" \
  R21_MORE_CHECKS="$(R30_MORE_CHECKS)" R20_FIGURES_ENV="$(R30_FIGURES_ENV)" \
  R21_FLAT_MARGINS="FLAT_SETUP_MARGIN=$(R30_SETUP_MARGIN) FLAT_HOLD_MARGIN=$(R30_HOLD_MARGIN)" \
  R21_LISTED_MISSES="check-reset-alone-core-only-3-0" \
  R21_NOT_RUN="check-macro-places-2-1 check-macro-places-2-1-cases" \
  R21_NOT_RUN_REASON="the 3.0 footprint is new, so its SRAM and partition places are judged by the floorplan figures and not against 2.0"

R30_FIGURES_ENV := FIGURES_JUDGE_COLUMN=1 FIGURES_JUDGE_PARTITION_PCS=1
R30_MORE_CHECKS := check-floorplan-figures-3-0-judged check-idle-power-bounds-cases-3-0 scan-enable-fabric-3-0 \
  check-current-density-3-0 check-current-density-cases-3-0 check-flat-timing-cases-3-0 \
  scan-enable-core-3-0 scan-enable-core-cases-3-0 check-clock-balance-3-0 check-clock-balance-cases-3-0 \
  check-reset-alone-3-0 check-reset-alone-cases-3-0

.PHONY: signoff-checks-3-0 check-idle-power-3-0 $(R30_MORE_CHECKS) $(subst -2-1,-3-0,$(filter %-2-1,$(R21_OWN_CHECKS)))

signoff-checks-3-0:
	@$(MAKE) --no-print-directory signoff-checks-2-1 $(R30_VARS)

check-idle-power-3-0:
	@$(MAKE) --no-print-directory check-idle-power-2-1 $(R30_VARS)

$(foreach check,$(filter %-2-1,$(R21_OWN_CHECKS)),$(eval $(subst -2-1,-3-0,$(check)): ; @$$(MAKE) --no-print-directory $(check) $$(R30_VARS)))

# FLOORPLAN FIGURES
# Bad inputs for the two figures that 3.0 adds: the top with its
# north-west partition one site east, whose PCS pins then stand 10.08 um
# from the die edge, and the top's synthesized netlist with every cell
# counted twice, which fills the centre column to about twice the target.
R30_FIGURES_CASES = $(BUILD)/checks_layout_3_0/figures_cases
R30_FIGURES_LEFS_top = $(CHECKS_LEFS) $(P30_VIEWS)/$(PAIR_TOP).lef

check-floorplan-figures-3-0-judged:
	@$(call require,$(T30_WORK)/final.def $(T30_WORK)/synth.v $(P30_VIEWS)/$(PAIR_TOP).lef)
	@mkdir -p $(R30_FIGURES_CASES)
	@awk '$$1 == "-" && $$2 == "u_pair0" { for (field = 1; field < NF; field++) if ($$field == "(") { $$(field + 1) += 480; break } } { print }' \
	  $(T30_WORK)/final.def > $(R30_FIGURES_CASES)/partition_inward.def
	@awk '{ print } /^ *sg13g2_[a-z0-9_]+ +[^ ]+ *\($$/ { print }' $(T30_WORK)/synth.v > $(R30_FIGURES_CASES)/cells_twice.v
	@fail=0; \
	for case in "partition_inward.def|$(T30_WORK)/synth.v|the partitions' PCS pins lie up to 10.08 um from a die edge, over" \
	  "$(T30_WORK)/final.def|$(R30_FIGURES_CASES)/cells_twice.v|starting utilization of the centre column's rows 1[0-9][0-9]\.[0-9]%"; do \
	  def=$${case%%|*}; rest=$${case#*|}; netlist=$${rest%%|*}; miss=$${rest#*|}; \
	  case $$def in /*) ;; *) def=$(R30_FIGURES_CASES)/$$def;; esac; \
	  $(R30_FIGURES_ENV) FIGURES_LEVEL=top FIGURES_DEF=$$def FIGURES_NETLIST=$$netlist FIGURES_LEFS="$(R30_FIGURES_LEFS_top)" \
	    timeout 900 openroad -no_init -no_splash -exit $(R20_FIGURES_SCRIPT) > $(R30_FIGURES_CASES)/last.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 1 ] && grep -q -E "^MISS: $$miss" $(R30_FIGURES_CASES)/last.log \
	    && grep -q '^Floorplan figures FAIL' $(R30_FIGURES_CASES)/last.log; then \
	    echo "caught $$(basename $$def) with $$(basename $$netlist): $$(grep -m1 -E "^MISS: $$miss" $(R30_FIGURES_CASES)/last.log)"; \
	  else \
	    fail=1; echo "MISSED $$(basename $$def) with $$(basename $$netlist), exit $$status"; \
	  fi; \
	done; \
	[ $$fail -eq 0 ]

# IDLE-POWER BOUNDS
# Release 2.1's windows are over 3.0's full-load bound as well.
check-idle-power-bounds-cases-3-0:
	@$(MAKE) --no-print-directory check-idle-power-bounds-cases R22_LOAD_MAX_MW=$(R30_LOAD_MAX_MW) \
	  R22_IDLE_MAX_MW=$(R30_IDLE_MAX_MW) R22_BOUNDS_LOG=$(BUILD)/checks_sim_3_0/idle_power_bounds_case.log

# CURRENT DENSITY
check-current-density-cases-3-0:
	@$(MAKE) --no-print-directory check-current-density-cases CD_RELEASE=3_0

# SCAN ENABLE AGAINST THE FABRIC CLOCK
scan-enable-fabric-3-0:
	@$(MAKE) --no-print-directory scan-enable-fabric SCAN_ENABLE_TOPS=rmh_top_3_0

# FLAT MARGINS
# A slack between 0 and the margin fails, at setup and at hold.
R30_FLAT_CASES = $(BUILD)/checks_layout_3_0/flat_cases

check-flat-timing-cases-3-0:
	@mkdir -p $(R30_FLAT_CASES)
	@fail=0; \
	for case in "setup 0.494 hold 0.030" "setup 0.070 hold 0.200"; do \
	  echo "FLAT func/case $$case unannotated 0" > $(R30_FLAT_CASES)/summary.txt; \
	  if awk -f $(CHECKS_DIR)/flat_verdict.awk -v setup_margin=$(R30_SETUP_MARGIN) -v hold_margin=$(R30_HOLD_MARGIN) \
	    -v runs=1 $(R30_FLAT_CASES)/summary.txt > $(R30_FLAT_CASES)/last.log 2>&1; then \
	    fail=1; echo "MISSED flat slack $$case"; \
	  elif grep -q '^MISS: func/case' $(R30_FLAT_CASES)/last.log; then \
	    echo "caught flat slack $$case: $$(grep -m1 '^MISS' $(R30_FLAT_CASES)/last.log)"; \
	  else \
	    fail=1; echo "MISSED flat slack $$case: no MISS line"; \
	  fi; \
	done; \
	[ $$fail -eq 0 ]

# SCAN ENABLE AGAINST THE CORE CLOCK
# A scan_en change at the clk_core pin into the flops and clock gates of
# both levels, flat on 3.0's sign-off runs, at the slow and fast corners.
# The bad input changes it 1 ns ahead of the edge.
R30_SCAN_OUT = $(BUILD)/checks_layout_3_0/scan_enable_core
R30_SCAN_PAIR = $(BUILD)/signoff/rmh_port_pair_3_0
R30_SCAN_TOP = $(BUILD)/signoff/rmh_top_3_0
r30_scan_spefs = - $(R30_SCAN_TOP)/parasitics/$(1).spef \
  $(foreach instance,$(FLAT_INSTANCES),$(instance) $(R30_SCAN_PAIR)/parasitics/$(1).spef)

# $(call r30_scan_run,corner,log,more environment)
define r30_scan_run
FLAT_TOP=rmh_top FLAT_LIBS="$(FLAT_LIBS_$(1))" FLAT_NETLISTS="$(R30_SCAN_TOP)/layout/final.v $(R30_SCAN_PAIR)/layout/final.v" \
  FLAT_SPEFS="$(call r30_scan_spefs,$(1))" FLAT_SDC=$(ROOT)/constraints/release_3_0/rmh_top_func.sdc FLAT_LABEL="3.0 $(1)" \
  SCAN_ENABLE_SETUP_MARGIN=$(R30_SETUP_MARGIN) SCAN_ENABLE_HOLD_MARGIN=$(R30_HOLD_MARGIN) $(3) \
  timeout 1200 sta -no_init -exit -threads 3 $(CHECKS_DIR)/scan_enable_core.tcl > $(2) 2>&1
endef

.PHONY: scan-enable-core-3-0 scan-enable-core-cases-3-0
scan-enable-core-3-0:
	@mkdir -p $(R30_SCAN_OUT)
	@fail=0; \
	$(foreach corner,slow_1p08V_125C fast_1p32V_m40C,$(call r30_scan_run,$(corner),$(R30_SCAN_OUT)/$(corner).log) || fail=1; \
	  grep -E '^(SCAN ENABLE|FLAT ERROR)' $(R30_SCAN_OUT)/$(corner).log || fail=1; \
	  [ $$(grep -c '^SCAN ENABLE CORE .* into ' $(R30_SCAN_OUT)/$(corner).log) -eq 6 ] || fail=1;) \
	if [ $$fail -ne 0 ]; then echo "SCAN ENABLE CORE FAIL 3.0"; exit 1; fi; \
	echo "SCAN ENABLE CORE PASS 3.0: setup and hold of a change at the clk_core pin at both corners"

scan-enable-core-cases-3-0:
	@mkdir -p $(R30_SCAN_OUT)
	@$(call r30_scan_run,fast_1p32V_m40C,$(R30_SCAN_OUT)/early_case.log,SCAN_ENABLE_EARLY=1.0); \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^SCAN ENABLE CORE .* hold .*, under ' $(R30_SCAN_OUT)/early_case.log; then \
	  echo "caught a change 1 ns ahead of the edge: $$(grep -m1 '^SCAN ENABLE CORE .* hold .*, under ' $(R30_SCAN_OUT)/early_case.log)"; \
	else \
	  echo "MISSED a change 1 ns ahead of the edge, exit $$status"; exit 1; \
	fi

# CLOCK BALANCE
# No clock gate's input among the registers that the top's branch balance
# counts. The bad input puts a bank gate's clock pin in the place of the
# first register.
R30_BALANCE_OUT = $(BUILD)/checks_layout_3_0/clock_balance
R30_BALANCE_LIB = $(CHECKS_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
r30_balance = python3 $(CHECKS_DIR)/clock_balance_sinks.py --report $(1) --netlist $(T30_RESULTS)/6_final.v \
  --liberty $(R30_BALANCE_LIB) --label $(2)

.PHONY: check-clock-balance-3-0 check-clock-balance-cases-3-0
check-clock-balance-3-0:
	@$(call r30_balance,$(T30_REPORTS)/4_clock_balance.rpt,3.0)

check-clock-balance-cases-3-0:
	@$(call require,$(T30_REPORTS)/4_clock_balance.rpt $(T30_RESULTS)/6_final.v)
	@mkdir -p $(R30_BALANCE_OUT)
	@gate=$$(grep -m1 -E '^ *sg13g2_slgcp_1 ' $(T30_RESULTS)/6_final.v | awk '{ print $$2 }' | tr -d '\\'); \
	awk -v pin="$$gate/CLK" '/^register / && !done { $$3 = pin; done = 1 } { print }' $(T30_REPORTS)/4_clock_balance.rpt \
	  > $(R30_BALANCE_OUT)/gate_as_register.rpt; \
	$(call r30_balance,$(R30_BALANCE_OUT)/gate_as_register.rpt,bad-input) > $(R30_BALANCE_OUT)/case.log; \
	status=$$?; \
	if [ -n "$$gate" ] && [ $$status -eq 1 ] && grep -q "^MISS: clock gate sampled as a register: $$gate/CLK" $(R30_BALANCE_OUT)/case.log; then \
	  echo "caught $$gate/CLK among the registers: $$(tail -1 $(R30_BALANCE_OUT)/case.log)"; \
	else \
	  echo "MISSED a bank gate among the registers, exit $$status"; exit 1; \
	fi

# RESETS ALONE
# Each reset alone from a random start, in each order, and the fabric's
# alone. A core reset alone with the bus never reset is a listed miss: the
# bus slave can start with hreadyout low and nothing to finish, and no
# transfer then ends.
.PHONY: check-reset-alone-3-0 check-reset-alone-cases-3-0 check-reset-alone-core-only-3-0
check-reset-alone-3-0:
	@$(MAKE) --no-print-directory check-reset-alone RESET_ALONE_SEQUENCES="core_fabric fabric_core fabric"

check-reset-alone-cases-3-0:
	@$(MAKE) --no-print-directory check-reset-alone-cases

check-reset-alone-core-only-3-0:
	@$(MAKE) --no-print-directory check-reset-alone RESET_ALONE_SEQUENCES=core RESET_ALONE_BOTH_STARTS=0 \
	  RESET_ALONE_OUT=$(BUILD)/checks_sim_3_0/reset_alone_core_only

# 2.2 AGAINST 3.0
# Sign-off's figures of both releases' levels side by side
R30_COMPARE := $(BUILD)/checks_layout_3_0/compare

.PHONY: compare-3-0
compare-3-0:
	@mkdir -p $(R30_COMPARE)
	python3 $(ROOT)/checks/layout/release_table.py --labels 2.2 3.0 \
	  --pair-reports $(BUILD)/signoff/rmh_port_pair_2_2/report.json $(BUILD)/signoff/rmh_port_pair_3_0/report.json \
	  --top-reports $(BUILD)/signoff/rmh_top_2_2/report.json $(BUILD)/signoff/rmh_top_3_0/report.json \
	  --pair-netlists $(P22_RESULTS)/6_final.v $(P30_RESULTS)/6_final.v \
	  --top-netlists $(T22_RESULTS)/6_final.v $(T30_RESULTS)/6_final.v --out $(R30_COMPARE)/release_table.rst

# SRAM LEAD
# The lead of each SRAM's clock over its earliest register, as routed and
# extracted, at the slow and fast corners of 3.0's partition sign-off run.
# A measurement without a bar, for the run record.
R30_LEAD_OUT = $(BUILD)/checks_layout_3_0/sram_lead

.PHONY: sram-lead-3-0
sram-lead-3-0:
	@mkdir -p $(R30_LEAD_OUT)
	@fail=0; for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  sta=$(BUILD)/signoff/rmh_port_pair_3_0/timing/func/$$corner/sta.tcl; \
	  LEAD_LIBS="$$(sed -n 's/^set ::so::libs \[list \(.*\)\]$$/\1/p' $$sta | tr -d '"')" \
	  LEAD_SDC="$$(sed -n 's/^set ::so::sdc \[list "\(.*\)"\]$$/\1/p' $$sta)" \
	  LEAD_DB=$(BUILD)/signoff/rmh_port_pair_3_0/layout/final.odb \
	  LEAD_SPEF=$(BUILD)/signoff/rmh_port_pair_3_0/parasitics/$$corner.spef LEAD_LABEL=$$corner \
	    $(SIGNOFF_STA) $(CHECKS_DIR)/sram_lead.tcl > $(R30_LEAD_OUT)/$$corner.log 2>&1 || fail=1; \
	  grep '^SRAM LEAD' $(R30_LEAD_OUT)/$$corner.log || fail=1; \
	done; [ $$fail -eq 0 ]
