# POWER BREAKDOWN
# Power of one level by group, unit, clock branch and register bank, on
# sign-off's workload and in the full-load and idle windows of an idle-power
# run. The windows' per-instance power is timed once for the whole design and
# shared by both levels. The top's run needs the partition's classes.
PB_LEVEL ?= $(PAIR_TOP)
PB_SIGNOFF ?= $(BUILD)/signoff/$(PB_LEVEL)
PB_NETLIST ?= $(if $(filter $(PAIR_TOP),$(PB_LEVEL)),$(PAIR_FINAL_NETLIST),$(TOP_FINAL_NETLIST))
PB_POWER_RUN ?= $(CHECKS_BUILD)/power
PB_OUT ?= $(BUILD)/power_breakdown/$(PB_LEVEL)
PB_THREADS ?= 4

# Design of the idle-power run
PB_TOP_NETLIST ?= $(TOP_FINAL_NETLIST)
PB_TOP_SPEF ?= $(TOP_FINAL_SPEF)
PB_PAIR_NETLIST ?= $(PAIR_FINAL_NETLIST)
PB_PAIR_SPEF ?= $(PAIR_FINAL_SPEF)
PB_SDC ?= $(POWER_SDC)
PB_WINDOWS_OUT ?= $(PB_POWER_RUN)/../power_instances

PB_ROLE = $(if $(filter $(PAIR_TOP),$(PB_LEVEL)),partition,top)
PB_CLOCKS ?= $(if $(filter $(PAIR_TOP),$(PB_LEVEL)),clk_core,clk_core clk_fabric)
PB_BLOCK_LIBS ?= $(PAIR_VIEWS)/$(PAIR_TOP)_typ.lib
PB_BLOCK_CLASSES ?= $(BUILD)/power_breakdown/$(PAIR_TOP)/classes.tsv
PB_BLOCK_ARGS = $(if $(filter top,$(PB_ROLE)),--liberty $(PB_BLOCK_LIBS) \
  --block-power $(PAIR_TOP)=$(PB_PAIR_SIGNOFF)/power/instances.tsv --block-classes $(PAIR_TOP)=$(PB_BLOCK_CLASSES))
PB_PAIR_SIGNOFF ?= $(BUILD)/signoff/$(PAIR_TOP)

.PHONY: power-breakdown baseline-power-2-2

# WINDOW POWER BY INSTANCE
# Same libraries, SPEFs, dump and windows as the idle-power check.
$(PB_WINDOWS_OUT)/load_instances.tsv: $(PB_POWER_RUN)/run.vcd $(PB_POWER_RUN)/run.log $(ROOT)/checks/power_instances.tcl
	@$(call require,$(CHECK_POWER_LIBS) $(PB_TOP_NETLIST) $(PB_PAIR_NETLIST) $(PB_TOP_SPEF) $(PB_PAIR_SPEF) $(PB_SDC))
	@mkdir -p $(PB_WINDOWS_OUT)
	@windows=; \
	for state in idle load; do \
	  window=$$(python3 $(ROOT)/checks/power_window.py --log $(PB_POWER_RUN)/run.log --vcd $(PB_POWER_RUN)/run.vcd \
	    --state $$state) || { echo "POWER BREAKDOWN FAIL: no $$state window"; exit 1; }; \
	  windows="$$windows $$state $$window"; \
	done; \
	echo "$$windows" > $(PB_WINDOWS_OUT)/windows.txt; \
	POWER_LIBS="$(CHECK_POWER_LIBS)" POWER_NETLISTS="$(PB_TOP_NETLIST) $(PB_PAIR_NETLIST)" POWER_TOP=rmh_top \
	  POWER_PARTITION=$(PAIR_TOP) POWER_SDC=$(PB_SDC) POWER_TOP_SPEF=$(PB_TOP_SPEF) POWER_PARTITION_SPEF=$(PB_PAIR_SPEF) \
	  POWER_VCD=$(PB_POWER_RUN)/run.vcd POWER_SCOPE=power_tb/bench/dut POWER_WINDOWS="$$windows" POWER_OUT=$(PB_WINDOWS_OUT) \
	  $(PNR_RUN) $(ROOT)/checks/power_instances.tcl > $(PB_WINDOWS_OUT)/power_instances.log 2>&1 \
	  || { grep -h 'FAIL' $(PB_WINDOWS_OUT)/power_instances.log || tail -5 $(PB_WINDOWS_OUT)/power_instances.log; \
	       rm -f $@; echo "POWER BREAKDOWN FAIL: window power, see $(PB_WINDOWS_OUT)/power_instances.log"; exit 1; }; \
	grep -h '^POWER INSTANCES' $(PB_WINDOWS_OUT)/power_instances.log

# ONE LEVEL
power-breakdown: $(PB_WINDOWS_OUT)/load_instances.tsv
	@$(call require,$(PB_NETLIST) $(PB_SIGNOFF)/power/instances.tsv $(PB_SIGNOFF)/report.json \
	  $(PB_WINDOWS_OUT)/idle_instances.tsv $(addprefix $(PB_POWER_RUN)/,load.json idle.json load_levels.json idle_levels.json))
	@mkdir -p $(PB_OUT)
	@python3 $(ROOT)/checks/power_breakdown.py --level $(PB_LEVEL) --role $(PB_ROLE) --netlist $(PB_NETLIST) \
	  $(addprefix --liberty ,$(CHECK_POWER_LIBS)) $(addprefix --clock ,$(PB_CLOCKS)) $(PB_BLOCK_ARGS) \
	  --signoff-power $(PB_SIGNOFF)/power/instances.tsv --signoff-report $(PB_SIGNOFF)/report.json \
	  $(foreach window,load idle,--window-power $(window)=$(PB_WINDOWS_OUT)/$(window)_instances.tsv \
	    --check-groups $(window)=$(PB_POWER_RUN)/$(window).json --check-levels $(window)=$(PB_POWER_RUN)/$(window)_levels.json) \
	  --vcd $(PB_POWER_RUN)/run.vcd --vcd-scope power_tb.bench.dut \
	  --load-window $$(awk '{ for (field = 1; field < NF; field++) if ($$field == "load") print $$(field + 1), $$(field + 2) }' \
	    $(PB_WINDOWS_OUT)/windows.txt) \
	  --out $(PB_OUT) > $(PB_OUT)/power_breakdown.log; \
	status=$$?; tail -1 $(PB_OUT)/power_breakdown.log; exit $$status

# BASELINE FOR RELEASE 2.2
# Release 2.1's signed-off layouts of both levels and its idle-power run
PB_BASELINE_OUT ?= $(BUILD)/power_breakdown
PB_BASELINE_VARS = PB_POWER_RUN=$(R21_SIM_OUT)/power PB_WINDOWS_OUT=$(PB_BASELINE_OUT)/windows \
  PB_TOP_NETLIST=$(R21_TOP_RESULTS)/6_final.v PB_TOP_SPEF=$(R21_TOP_RESULTS)/6_final.spef \
  PB_PAIR_NETLIST=$(R21_PAIR_VIEWS)/$(PAIR_TOP).v PB_PAIR_SPEF=$(R21_PAIR_VIEWS)/$(PAIR_TOP).spef \
  PB_SDC=$(R21_SDC_DIR)/rmh_top_func.sdc PB_PAIR_SIGNOFF=$(R21_PAIR_SIGNOFF) PB_BLOCK_LIBS=$(R21_PAIR_VIEWS)/$(PAIR_TOP)_typ.lib \
  PB_BLOCK_CLASSES=$(PB_BASELINE_OUT)/$(PAIR_TOP)/classes.tsv THREADS=$(PB_THREADS)

baseline-power-2-2:
	@$(MAKE) --no-print-directory power-breakdown $(PB_BASELINE_VARS) PB_LEVEL=$(PAIR_TOP) \
	  PB_SIGNOFF=$(R21_PAIR_SIGNOFF) PB_NETLIST=$(R21_PAIR_RESULTS)/6_final.v PB_OUT=$(PB_BASELINE_OUT)/$(PAIR_TOP)
	@$(MAKE) --no-print-directory power-breakdown $(PB_BASELINE_VARS) PB_LEVEL=rmh_top \
	  PB_SIGNOFF=$(R21_TOP_SIGNOFF) PB_NETLIST=$(R21_TOP_RESULTS)/6_final.v PB_OUT=$(PB_BASELINE_OUT)/rmh_top

# RELEASE 2.2
# The same tables on 2.2's signed-off layouts and its idle-power run
PB_22_OUT ?= $(BUILD)/power_breakdown_2_2
PB_22_VARS = PB_POWER_RUN=$(BUILD)/checks_sim_2_2/power PB_WINDOWS_OUT=$(PB_22_OUT)/windows \
  PB_TOP_NETLIST=$(T22_RESULTS)/6_final.v PB_TOP_SPEF=$(T22_RESULTS)/6_final.spef \
  PB_PAIR_NETLIST=$(P22_VIEWS)/$(PAIR_TOP).v PB_PAIR_SPEF=$(P22_VIEWS)/$(PAIR_TOP).spef \
  PB_SDC=$(ROOT)/constraints/release_2_2/rmh_top_func.sdc PB_PAIR_SIGNOFF=$(BUILD)/signoff/rmh_port_pair_2_2 \
  PB_BLOCK_LIBS=$(P22_VIEWS)/$(PAIR_TOP)_typ.lib PB_BLOCK_CLASSES=$(PB_22_OUT)/$(PAIR_TOP)/classes.tsv THREADS=$(PB_THREADS)

.PHONY: power-breakdown-2-2 power-breakdown-pair-2-2 power-breakdown-top-2-2
power-breakdown-2-2: power-breakdown-pair-2-2 power-breakdown-top-2-2

power-breakdown-pair-2-2:
	@$(MAKE) --no-print-directory power-breakdown $(PB_22_VARS) PB_LEVEL=$(PAIR_TOP) \
	  PB_SIGNOFF=$(BUILD)/signoff/rmh_port_pair_2_2 PB_NETLIST=$(P22_RESULTS)/6_final.v PB_OUT=$(PB_22_OUT)/$(PAIR_TOP)

power-breakdown-top-2-2: power-breakdown-pair-2-2
	@$(MAKE) --no-print-directory power-breakdown $(PB_22_VARS) PB_LEVEL=rmh_top \
	  PB_SIGNOFF=$(BUILD)/signoff/rmh_top_2_2 PB_NETLIST=$(T22_RESULTS)/6_final.v PB_OUT=$(PB_22_OUT)/rmh_top
