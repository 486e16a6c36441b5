# CURRENT DENSITY
# Sign-off's static IR analysis leaves a current for every resistor of the
# grid. These are raised to full load and held against the technology LEF's
# DC limits, cut by cut and wire by wire.
CD_SCRIPT := $(ROOT)/checks/layout/current_density.py
CD_OUT := $(BUILD)/current_density
CD_KIT := $(FLOW_HOME)/platforms/ihp-sg13g2
CD_TECH_LEF ?= $(CD_KIT)/lef/sg13g2_tech.lef
CD_CELL_LEF := $(CD_KIT)/lef/sg13g2_stdcell.lef
CD_SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

# Inputs of one run
CD_NAME ?= rmh_port_pair
CD_CURRENTS ?= $(BUILD)/signoff/$(CD_NAME)/ir/VDD.current.csv $(BUILD)/signoff/$(CD_NAME)/ir/VSS.current.csv
CD_DEF ?= $(BUILD)/$(CD_NAME)/final.def
CD_LEFS ?= $(CD_CELL_LEF) $(CD_SRAM_LEF)
CD_FULL_LOAD_MW ?=

# A release's levels: sign-off's IR folders, the final DEFs, the partition's
# LEF and the idle-power check's full-load window, which gives the full load
# of the busiest partition with a quarter of the SRAMs, and of the whole
# design. The check raises sign-off's currents by full load over the power in
# the log beside each currents file, and never lowers them.
CD_RELEASE ?= 2_1
CD_PAIR_IR = $(BUILD)/signoff/rmh_port_pair_$(CD_RELEASE)/ir
CD_TOP_IR = $(BUILD)/signoff/rmh_top_$(CD_RELEASE)/ir
CD_PAIR_DEF = $(BUILD)/rmh_port_pair_$(CD_RELEASE)/results/ihp-sg13g2/rmh_port_pair/base/6_final.def
CD_TOP_DEF = $(BUILD)/rmh_top_$(CD_RELEASE)/results/ihp-sg13g2/rmh_top/base/6_final.def
CD_PAIR_LEF = $(BUILD)/rmh_port_pair_$(CD_RELEASE)/views/rmh_port_pair.lef
CD_POWER_DIR = $(BUILD)/checks_sim_$(CD_RELEASE)/power
CD_RELEASE_OUT = $(CD_OUT)/release_$(CD_RELEASE)
cd_full_load = $$(python3 $(ROOT)/checks/layout/full_load_mw.py --load $(CD_POWER_DIR)/load.json \
  --load-levels $(CD_POWER_DIR)/load_levels.json --level $(1))

CD_CASES = $(CD_RELEASE_OUT)/cases

.PHONY: check-current-density check-current-density-release check-current-density-2-1 check-current-density-2-2 check-current-density-3-0 \
  check-current-density-cases

# $(call cd_run,name,currents,def,lefs,full load mW,out)
cd_run = python3 $(CD_SCRIPT) $(addprefix --currents ,$(2)) --def $(3) --tech-lef $(CD_TECH_LEF) \
  $(addprefix --lef ,$(4)) $(if $(5),--full-load-mw $(5)) --name $(1) --out $(6)

check-current-density:
	@$(call require,$(CD_CURRENTS) $(CD_DEF) $(CD_TECH_LEF) $(CD_LEFS))
	@mkdir -p $(CD_OUT)
	@$(call cd_run,$(CD_NAME),$(CD_CURRENTS),$(CD_DEF),$(CD_LEFS),$(CD_FULL_LOAD_MW),$(CD_OUT))

check-current-density-release:
	@$(call require,$(CD_PAIR_IR)/VDD.current.csv $(CD_PAIR_IR)/VSS.current.csv \
	  $(CD_TOP_IR)/VDD.current.csv $(CD_TOP_IR)/VSS.current.csv $(CD_PAIR_DEF) $(CD_TOP_DEF) \
	  $(CD_TECH_LEF) $(CD_CELL_LEF) $(CD_SRAM_LEF) $(CD_PAIR_LEF) $(CD_POWER_DIR)/load.json $(CD_POWER_DIR)/load_levels.json)
	@mkdir -p $(CD_RELEASE_OUT)
	@pair_load=$(call cd_full_load,partition) && top_load=$(call cd_full_load,top) \
	  || { echo "CURRENT DENSITY FAIL: no full load in $(CD_POWER_DIR)"; exit 1; }; \
	status=0; \
	$(call cd_run,rmh_port_pair_$(CD_RELEASE),$(CD_PAIR_IR)/VDD.current.csv $(CD_PAIR_IR)/VSS.current.csv,$(CD_PAIR_DEF),$(CD_CELL_LEF) $(CD_SRAM_LEF),$$pair_load,$(CD_RELEASE_OUT)) || status=1; \
	$(call cd_run,rmh_top_$(CD_RELEASE),$(CD_TOP_IR)/VDD.current.csv $(CD_TOP_IR)/VSS.current.csv,$(CD_TOP_DEF),$(CD_CELL_LEF) $(CD_PAIR_LEF),$$top_load,$(CD_RELEASE_OUT)) || status=1; \
	exit $$status

check-current-density-2-1 check-current-density-2-2 check-current-density-3-0: check-current-density-%:
	@$(MAKE) --no-print-directory check-current-density-release CD_RELEASE=$(subst -,_,$*)

# BAD INPUTS
# Each case is made from the partition's real inputs and passes only when the
# check fails on it for the expected reason.
# $(call cd_expect_fail,case,currents,tech lef,expected text)
cd_expect_fail = output=$$(python3 $(CD_SCRIPT) --currents $(2) --def $(CD_PAIR_DEF) --tech-lef $(3) \
  --lef $(CD_CELL_LEF) --lef $(CD_SRAM_LEF) --name $(1) --out $(CD_CASES)/$(1)); status=$$?; \
  echo "$$output" | tail -1; \
  if [ $$status -ne 1 ] || ! echo "$$output" | grep -q '^CURRENT DENSITY FAIL: .*$(4)'; then \
    echo "FAIL case $(1): the check did not fail on it"; exit 1; fi; \
  echo "case $(1) fails as it must"

check-current-density-cases:
	@$(call require,$(CD_PAIR_IR)/VDD.current.csv $(CD_PAIR_IR)/VDD.log $(CD_PAIR_DEF) $(CD_TECH_LEF) $(CD_CELL_LEF) $(CD_SRAM_LEF))
	@rm -rf $(CD_CASES) && mkdir -p $(CD_CASES)/stack_cut $(CD_CASES)/unparsed
	@cp $(CD_PAIR_IR)/VDD.log $(CD_CASES)/stack_cut/VDD.log
	@awk -F, -v OFS=, '!done && $$1 == "Metal1" && $$4 == "Metal2" && $$2 == $$5 && $$3 == $$6 { $$7 = "1.000e-03"; done = 1 } \
	  { print } END { exit !done }' $(CD_PAIR_IR)/VDD.current.csv > $(CD_CASES)/stack_cut/VDD.current.csv \
	  || { echo "FAIL no one-cut rail via in $(CD_PAIR_IR)/VDD.current.csv"; exit 1; }
	@$(call cd_expect_fail,stack_cut,$(CD_CASES)/stack_cut/VDD.current.csv,$(CD_TECH_LEF),over the limit on Via1)
	@awk '/^LAYER TopVia1/ { inside = 1 } inside && /DCCURRENTDENSITY/ { sub(/AVERAGE [0-9.]+/, "AVERAGE 0.01"); done = 1; inside = 0 } \
	  { print } END { exit !done }' $(CD_TECH_LEF) > $(CD_CASES)/tight_topvia1.lef \
	  || { echo "FAIL no TopVia1 limit in $(CD_TECH_LEF)"; exit 1; }
	@$(call cd_expect_fail,tight_topvia1,$(CD_PAIR_IR)/VDD.current.csv,$(CD_CASES)/tight_topvia1.lef,over the limit on TopVia1)
	@cp $(CD_PAIR_IR)/VDD.log $(CD_CASES)/unparsed/VDD.log
	@awk -F, -v OFS=, 'NR == 100 { $$7 = "" } { print }' $(CD_PAIR_IR)/VDD.current.csv > $(CD_CASES)/unparsed/VDD.current.csv
	@$(call cd_expect_fail,unparsed,$(CD_CASES)/unparsed/VDD.current.csv,$(CD_TECH_LEF),unparsed line)
