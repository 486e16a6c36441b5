# PROJECT CHECKS
include tools/sim/checks.mk

CHECKS_BUILD := $(BUILD)/checks_sim
# rtl, rmh_port_pair (its routed netlist inside the top's RTL) or rmh_top
LEVEL ?= rmh_port_pair
CASE_PATCH ?=

# The specification's flops a chain, and its idle share of full load in percent
SCAN_CHAIN_LIMIT := 1000
IDLE_POWER_LIMIT := 14
# Bounds in mW on the standard cells' full-load and idle power, as
# --load-max-mw and --idle-max-mw, for a release that sets them
IDLE_POWER_BOUNDS :=

.PHONY: check-latency check-reset-x check-scan check-idle-power check-cases

# MODELS AND NETLISTS
CHECK_KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CHECK_CELLS := $(CHECK_KIT_CELLS)/sg13g2_udp.v $(CHECK_KIT_CELLS)/sg13g2_stdcell.v
CHECK_SRAMS := $(TB_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(TB_SRAM)/$(SRAM_NAME).v
CHECK_BENCH := $(addprefix $(ROOT)/,$(TB_FILES))
CHECK_POWER_LIBS := $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_VIEWS)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib

PAIR_FINAL_NETLIST := $(PAIR_VIEWS)/$(PAIR_TOP).v
PAIR_FINAL_SPEF := $(PAIR_VIEWS)/$(PAIR_TOP).spef
TOP_FINAL_NETLIST := $(TOP_RESULTS)/6_final.v
TOP_FINAL_SPEF := $(TOP_RESULTS)/6_final.spef

# A bad input for the RTL runs is a patch on a copy of rtl/.
CHECK_RTL_DIR := $(if $(CASE_PATCH),$(CHECKS_BUILD)/case,$(ROOT))
CHECK_RTL := $(addprefix $(CHECK_RTL_DIR)/,$(TB_RTL))

prepare_rtl = rm -rf $(CHECKS_BUILD)/case $(if $(CASE_PATCH),&& mkdir -p $(CHECKS_BUILD)/case \
  && cp -r $(ROOT)/rtl $(CHECKS_BUILD)/case/ && patch -s -d $(CHECKS_BUILD)/case -p1 < $(abspath $(CASE_PATCH)) \
  || { echo "FAIL $(CASE_PATCH) does not apply"; exit 1; })

# VIEWS
# Each view has its files, its netlists and its simulator options.
check_files_rtl = $(TB_BUILD)/kit_cells.v $(CHECK_SRAMS) $(CHECK_RTL)
check_files_pair = $(CHECK_CELLS) $(CHECK_SRAMS) $(filter-out %/rmh_port_pair.sv,$(CHECK_RTL)) $(PAIR_FINAL_NETLIST)
check_files_top = $(CHECK_CELLS) $(CHECK_SRAMS) $(CHECK_RTL_DIR)/rtl/rmh_pkg.sv $(TOP_FINAL_NETLIST) $(PAIR_FINAL_NETLIST)
check_inputs_rtl = $(CHECK_RTL)
check_inputs_pair = $(PAIR_FINAL_NETLIST)
check_inputs_top = $(TOP_FINAL_NETLIST) $(PAIR_FINAL_NETLIST)
check_options_rtl =
check_options_pair = $(CHECK_SIM_NETLIST) -DGATE_PAIR
check_options_top = $(CHECK_SIM_NETLIST) -DGATE_PAIR

CHECK_VIEWS := $(or $(if $(filter rtl,$(LEVEL)),rtl),$(if $(filter rmh_port_pair,$(LEVEL)),rtl pair),$(if $(filter rmh_top,$(LEVEL)),top))
CHECK_NETLIST_VIEW := $(or $(if $(filter rmh_port_pair,$(LEVEL)),pair),$(if $(filter rmh_top,$(LEVEL)),top))

# $(call require,files): fails the recipe on the first missing file
require = for file in $(1); do [ -f $$file ] || { echo "FAIL missing $$file"; exit 1; }; done

# LATENCY
# The workload run with a monitor from each grant to the stamp's write in every egress SRAM.
check-latency: $(TB_BUILD)/kit_cells.v
	@[ -n "$(CHECK_VIEWS)" ] || { echo "FAIL LEVEL $(LEVEL) is not rtl, rmh_port_pair or rmh_top"; exit 1; }
	@mkdir -p $(CHECKS_BUILD)/latency
	@$(prepare_rtl)
	@fail=0; \
	$(foreach view,$(CHECK_VIEWS), \
	  $(call require,$(check_inputs_$(view)) $(CHECK_BENCH)); \
	  printf '%s\n' $(check_files_$(view)) $(CHECK_BENCH) $(ROOT)/checks/latency_tb.sv > $(CHECKS_BUILD)/latency/$(view).f; \
	  $(call check_simulate,$(CHECKS_BUILD)/latency/$(view).f,latency_tb,$(check_options_$(view)) +test=workload +period_ns=$(TB_PERIOD),$(CHECKS_BUILD)/latency/$(view).log); \
	  status=$$?; \
	  grep -h -e '^LATENCY' -e '^BENCH' $(CHECKS_BUILD)/latency/$(view).log | sed 's/^/$(view): /'; \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(CHECKS_BUILD)/latency/$(view).log \
	    || ! grep -q '^LATENCY PASS' $(CHECKS_BUILD)/latency/$(view).log; then \
	    fail=1; echo "$(view): FAIL, exit $$status, see $(CHECKS_BUILD)/latency/$(view).log"; \
	  fi;) \
	[ $$fail -eq 0 ]

# RESET
# Control outputs of the top after both resets, from an unknown start.
check-reset-x: $(TB_BUILD)/kit_cells.v
	@[ -n "$(CHECK_VIEWS)" ] || { echo "FAIL LEVEL $(LEVEL) is not rtl, rmh_port_pair or rmh_top"; exit 1; }
	@mkdir -p $(CHECKS_BUILD)/reset_x
	@$(prepare_rtl)
	@fail=0; \
	$(foreach view,$(CHECK_VIEWS), \
	  $(call require,$(check_inputs_$(view))); \
	  printf '%s\n' $(check_files_$(view)) $(ROOT)/checks/reset_x_tb.sv > $(CHECKS_BUILD)/reset_x/$(view).f; \
	  $(call check_simulate,$(CHECKS_BUILD)/reset_x/$(view).f,reset_x_tb,$(check_options_$(view)),$(CHECKS_BUILD)/reset_x/$(view).log); \
	  status=$$?; \
	  grep -h '^RESET X' $(CHECKS_BUILD)/reset_x/$(view).log | cut -c1-300 | sed 's/^/$(view): /'; \
	  if [ $$status -ne 0 ] || ! grep -q '^RESET X PASS' $(CHECKS_BUILD)/reset_x/$(view).log; then \
	    fail=1; echo "$(view): FAIL, exit $$status, see $(CHECKS_BUILD)/reset_x/$(view).log"; \
	  fi;) \
	[ $$fail -eq 0 ]

# SCAN
# Chains are traced in the netlist, then shifted together from an unknown start.
# The top's chains run through the partitions' own.
SCAN_NETLIST ?= $(if $(filter rmh_top,$(LEVEL)),$(TOP_FINAL_NETLIST),$(PAIR_FINAL_NETLIST))
SCAN_CHAINS := $(if $(filter rmh_top,$(LEVEL)),35,8)
SCAN_SHIFT_CYCLES := $(shell echo $$(( $(SCAN_CHAIN_LIMIT) + 100 )))
SCAN_TRACE = python3 $(ROOT)/checks/scan_chains.py --cells $(CHECK_KIT_CELLS)/sg13g2_stdcell.v --limit $(SCAN_CHAIN_LIMIT)

check-scan:
	@[ -n "$(CHECK_NETLIST_VIEW)" ] || { echo "FAIL LEVEL $(LEVEL) is not rmh_port_pair or rmh_top"; exit 1; }
	@$(call require,$(SCAN_NETLIST) $(if $(filter rmh_top,$(LEVEL)),$(PAIR_FINAL_NETLIST)))
	@mkdir -p $(CHECKS_BUILD)/scan
	@if [ $(LEVEL) = rmh_top ]; then \
	  $(SCAN_TRACE) --netlist $(PAIR_FINAL_NETLIST) --top $(PAIR_TOP) --chains 8 \
	    --out $(CHECKS_BUILD)/scan/$(PAIR_TOP).lengths > $(CHECKS_BUILD)/scan/$(PAIR_TOP)_chains.log \
	    || { cat $(CHECKS_BUILD)/scan/$(PAIR_TOP)_chains.log; exit 1; }; \
	  $(SCAN_TRACE) --netlist $(SCAN_NETLIST) --top rmh_top --chains $(SCAN_CHAINS) \
	    --block $(PAIR_TOP)=$(CHECKS_BUILD)/scan/$(PAIR_TOP).lengths --block-netlist $(PAIR_FINAL_NETLIST) \
	    --out $(CHECKS_BUILD)/scan/$(LEVEL).lengths; \
	else \
	  $(SCAN_TRACE) --netlist $(SCAN_NETLIST) --top $(PAIR_TOP) --chains $(SCAN_CHAINS) \
	    --out $(CHECKS_BUILD)/scan/$(LEVEL).lengths; \
	fi
	@printf '%s\n' $(CHECK_CELLS) $(CHECK_SRAMS) $(SCAN_NETLIST) $(if $(filter rmh_top,$(LEVEL)),$(PAIR_FINAL_NETLIST)) \
	  $(ROOT)/checks/scan_shift_tb.sv > $(CHECKS_BUILD)/scan/$(LEVEL).f
	@$(call check_simulate,$(CHECKS_BUILD)/scan/$(LEVEL).f,scan_shift_tb,$(CHECK_SIM_NETLIST) \
	  $(if $(filter rmh_top,$(LEVEL)),-DSCAN_TOP) +cycles=$(SCAN_SHIFT_CYCLES),$(CHECKS_BUILD)/scan/$(LEVEL)_shift.log) \
	  || { tail -5 $(CHECKS_BUILD)/scan/$(LEVEL)_shift.log; echo "FAIL the shift simulation stopped"; exit 1; }
	@python3 $(ROOT)/checks/scan_shift_check.py --log $(CHECKS_BUILD)/scan/$(LEVEL)_shift.log \
	  --lengths $(CHECKS_BUILD)/scan/$(LEVEL).lengths

# IDLE POWER
# One gate-level run of the whole design dumps an idle window (links up, no
# writes) and a full-load window of the workload's traffic. The router's timer
# reads both at the typical corner, with each partition instance's SPEF under
# its path in the top's, and the standard cells' power is taken without the
# SRAM macros, for the design and for each level. LEVEL has no effect here.
POWER_DIR := $(CHECKS_BUILD)/power
POWER_NETLISTS := $(TOP_FINAL_NETLIST) $(PAIR_FINAL_NETLIST)
POWER_SDC := $(ROOT)/constraints/rmh_top_func.sdc
POWER_FILES := $(CHECK_CELLS) $(CHECK_SRAMS) $(ROOT)/rtl/rmh_pkg.sv $(POWER_NETLISTS) $(CHECK_BENCH) $(ROOT)/checks/power_tb.sv

check-idle-power:
	@$(call require,$(POWER_FILES) $(TOP_FINAL_SPEF) $(PAIR_FINAL_SPEF) $(POWER_SDC) $(CHECK_POWER_LIBS))
	@rm -rf $(POWER_DIR) && mkdir -p $(POWER_DIR)
	@python3 $(ROOT)/checks/power_scopes.py $(addprefix --netlist ,$(POWER_NETLISTS)) --top rmh_top \
	  --scope bench.dut --out $(POWER_DIR)/power_scopes.svh || { echo "FAIL no dump scopes"; exit 1; }
	@printf '%s\n' $(POWER_FILES) > $(POWER_DIR)/files.f
	@$(call check_simulate,$(POWER_DIR)/files.f,power_tb,$(CHECK_SIM_NETLIST) $(call check_sim_include,$(POWER_DIR)) \
	  +test=idle +dump=$(POWER_DIR)/run.vcd +period_ns=$(TB_PERIOD),$(POWER_DIR)/run.log); \
	  status=$$?; \
	  grep -h -e '^FIGURE' -e '^BENCH' -e '^POWER' $(POWER_DIR)/run.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(POWER_DIR)/run.log || grep -q '^POWER FAIL' $(POWER_DIR)/run.log; then \
	    echo "FAIL the power run, exit $$status, see $(POWER_DIR)/run.log"; exit 1; \
	  fi
	@windows=; \
	for state in idle load; do \
	  window=$$(python3 $(ROOT)/checks/power_window.py --log $(POWER_DIR)/run.log --vcd $(POWER_DIR)/run.vcd \
	    --state $$state) || { echo "FAIL no $$state window"; exit 1; }; \
	  windows="$$windows $$state $$window"; \
	done; \
	POWER_LIBS="$(CHECK_POWER_LIBS)" POWER_NETLISTS="$(POWER_NETLISTS)" POWER_TOP=rmh_top POWER_PARTITION=$(PAIR_TOP) \
	  POWER_SDC=$(POWER_SDC) POWER_TOP_SPEF=$(TOP_FINAL_SPEF) POWER_PARTITION_SPEF=$(PAIR_FINAL_SPEF) \
	  POWER_VCD=$(POWER_DIR)/run.vcd POWER_SCOPE=power_tb/bench/dut POWER_WINDOWS="$$windows" POWER_OUT=$(POWER_DIR) \
	  $(PNR_RUN) $(ROOT)/checks/power.tcl > $(POWER_DIR)/power.log 2>&1 \
	  || { grep -h '^POWER FAIL' $(POWER_DIR)/power.log || tail -5 $(POWER_DIR)/power.log; echo "FAIL the power report"; exit 1; }; \
	grep -h -e '^partitions' -e '^drivers without' -e 'pin activities' -e '^unannotated' -e 'window .* to ' $(POWER_DIR)/power.log
	@python3 $(ROOT)/checks/power_ratio.py --idle $(POWER_DIR)/idle.json --load $(POWER_DIR)/load.json \
	  --idle-levels $(POWER_DIR)/idle_levels.json --load-levels $(POWER_DIR)/load_levels.json --limit $(IDLE_POWER_LIMIT) \
	  $(IDLE_POWER_BOUNDS)

# BAD INPUTS
# Each check must fail on its case in tests/cases, with its own verdict.
CHECK_CASES := \
  "LATENCY FAIL|check-latency LEVEL=rtl CASE_PATCH=tests/cases/latency_pair3_late.patch" \
  "RESET X FAIL|check-reset-x LEVEL=rtl CASE_PATCH=tests/cases/reset_x_tx_last_unreset.patch" \
  "SCAN SHIFT FAIL|check-scan LEVEL=rmh_port_pair SCAN_NETLIST=tests/cases/scan_pair_stuck_flop.v" \
  "SCAN CHAINS FAIL|check-scan LEVEL=rmh_port_pair SCAN_NETLIST=tests/cases/scan_pair_broken_chain.v"

# The power cases are the ratio script's inputs: the groups and the levels of
# each window, with the gates held open and with a partition left out of the split.
POWER_CASES := \
  "IDLE POWER FAIL: standard cells|idle_power_gates_open" \
  "IDLE POWER FAIL: .* the levels add up|idle_power_partition_missing"

check-cases:
	@mkdir -p $(CHECKS_BUILD)/cases
	@fail=0; \
	for case in $(CHECK_CASES); do \
	  verdict=$${case%%|*}; goal=$${case#*|}; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) CHECKS_BUILD=$(CHECKS_BUILD)/cases $$goal > $(CHECKS_BUILD)/cases/last.log 2>&1 \
	    || ! grep -q "$$verdict" $(CHECKS_BUILD)/cases/last.log; then \
	    fail=1; echo "MISSED $$goal"; \
	  else \
	    echo "caught $$goal: $$(grep -m1 "$$verdict" $(CHECKS_BUILD)/cases/last.log)"; \
	  fi; \
	done; \
	for case in $(POWER_CASES); do \
	  verdict=$${case%%|*}; stem=tests/cases/$${case#*|}; \
	  if python3 $(ROOT)/checks/power_ratio.py --idle $${stem}_idle.json --load $${stem}_load.json \
	    --idle-levels $${stem}_idle_levels.json --load-levels $${stem}_load_levels.json --limit $(IDLE_POWER_LIMIT) \
	    > $(CHECKS_BUILD)/cases/last.log || ! grep -q "$$verdict" $(CHECKS_BUILD)/cases/last.log; then \
	    fail=1; echo "MISSED idle power on $${stem}_*.json"; \
	  else \
	    echo "caught idle power on $${stem}_*.json: $$(grep -m1 "$$verdict" $(CHECKS_BUILD)/cases/last.log)"; \
	  fi; \
	done; \
	[ $$fail -eq 0 ]
