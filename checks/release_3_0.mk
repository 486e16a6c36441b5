# RELEASE 3.0 OWN CHECKS
# Release 2.2's list on release 3.0's layouts and sign-off runs, each in a
# 3.0 folder. The idle-power check takes the bounds of the area recovery,
# and the floorplan figures also judge the centre column and the
# partitions' PCS pins. The macro-places checks hold a layout to 2.0's
# places, which the new footprint leaves, so they are not run.
R30_LOAD_MAX_MW := 57.7
R30_IDLE_MAX_MW := 5.05

R30_VARS = R21_LABEL=3.0 R21_SUFFIX=-3-0 R21_PAIR_WORK=$(P30_WORK) R21_TOP_WORK=$(T30_WORK) \
  R21_PAIR_SIGNOFF=$(BUILD)/signoff/rmh_port_pair_3_0 R21_TOP_SIGNOFF=$(BUILD)/signoff/rmh_top_3_0 \
  R21_SDC_DIR=$(ROOT)/constraints/release_2_2 R21_SIM_OUT=$(BUILD)/checks_sim_3_0 \
  R21_LAYOUT_OUT=$(BUILD)/checks_layout_3_0 R21_RESET_STARTS_OUT=$(BUILD)/reset_starts_3_0 \
  R21_HANDOFF_SOURCE=release_3_0 AHB_WAIT_OUT=$(BUILD)/checks_sim_3_0/ahb_wait \
  R21_POWER_BOUNDS="--load-max-mw $(R30_LOAD_MAX_MW) --idle-max-mw $(R30_IDLE_MAX_MW)" \
  R21_MORE_CHECKS="$(R30_MORE_CHECKS)" R20_FIGURES_ENV="$(R30_FIGURES_ENV)" \
  R21_NOT_RUN="check-macro-places-2-1 check-macro-places-2-1-cases" \
  R21_NOT_RUN_REASON="the 3.0 footprint is new, so its SRAM and partition places are judged by the floorplan figures and not against 2.0"

R30_FIGURES_ENV := FIGURES_JUDGE_COLUMN=1 FIGURES_JUDGE_PARTITION_PCS=1
R30_MORE_CHECKS := check-floorplan-figures-3-0-judged check-idle-power-bounds-cases-3-0 scan-enable-fabric-3-0 \
  check-current-density-3-0 check-current-density-cases-3-0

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
