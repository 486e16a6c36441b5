# BASELINE OF RELEASE 2.1
# Release 2.0's signed-off layout of both levels, timed by sign-off's timing
# checks alone at the 2.1 core period (7.69 ns) with release 2.0's budgets:
# 2.0's constraints with only the core period changed. The runs give the
# failing endpoints by class before any 2.1 change (runs/rmh_2_1_baseline_01.rst).
B21_OUT := $(BUILD)/baseline_2_1
B21_SDC := $(B21_OUT)/constraints
B21_SDCS := $(addprefix $(B21_SDC)/,rmh_port_pair_func.sdc rmh_port_pair_shift.sdc rmh_top_func.sdc rmh_top_shift.sdc rmh_environment.sdc)

.PHONY: baseline-2-1 baseline-2-1-sdc
baseline-2-1-sdc: $(B21_SDCS)

$(B21_SDC)/%.sdc: $(ROOT)/constraints/%.sdc
	mkdir -p $(@D)
	sed -e 's/^set core_period 8.47$$/set core_period 7.69/' $< > $@

# The partition's run first, since the top's configuration reads its report
# folder only for the levels check, which this run leaves out.
baseline-2-1: $(B21_SDCS) $(P20_WORK)/final.gds $(T20_WORK)/final.gds $(P20_VIEW_STAMP)
	grep -c '^set core_period 7.69$$' $(B21_SDC)/rmh_port_pair_func.sdc $(B21_SDC)/rmh_top_func.sdc
	@fail=0; for level in rmh_port_pair rmh_top; do \
	  $(SIGNOFF) run signoff/$${level}_2_1_baseline.toml --only timing -j 8 --out $(B21_OUT)/$$level \
	    > $(B21_OUT)/$$level.log 2>&1; tail -2 $(B21_OUT)/$$level.log; \
	done

# FAILING ENDPOINTS AND BOUNDARY DELAYS
# Read from a sign-off run's own database, parasitics and constraints at the
# slow corner: every endpoint under the given slack, and the top's boundary
# delays by bus. Sign-off writes its database with OpenROAD, which reads it.
SIGNOFF_STA := openroad -exit -no_splash -threads 4
# $(call endpoint_run,sign-off folder,mode,slack,tsv)
define endpoint_run
sta=$(1)/timing/$(2)/slow_1p08V_125C/sta.tcl; \
ENDPOINT_LIBS="$$(sed -n 's/^set ::so::libs \[list \(.*\)\]$$/\1/p' $$sta | tr -d '"')" \
ENDPOINT_SDC="$$(sed -n 's/^set ::so::sdc \[list "\(.*\)"\]$$/\1/p' $$sta)" \
ENDPOINT_DB=$(1)/layout/final.odb ENDPOINT_SPEF=$(1)/parasitics/slow_1p08V_125C.spef \
ENDPOINT_SLACK=$(3) ENDPOINT_TSV=$(4) ENDPOINT_LABEL="$(notdir $(1)) $(2) slow" \
  $(SIGNOFF_STA) $(ROOT)/checks/layout/failing_endpoints.tcl > $(4:.tsv=.log) 2>&1; \
status=$$?; grep '^FAILING ENDPOINTS' $(4:.tsv=.log) || { tail -5 $(4:.tsv=.log); status=1; }; [ $$status -eq 0 ]
endef

# $(call budget_run,top sign-off folder,csv)
define budget_run
sta=$(1)/timing/func/slow_1p08V_125C/sta.tcl; \
BUDGET_LIBS="$$(sed -n 's/^set ::so::libs \[list \(.*\)\]$$/\1/p' $$sta | tr -d '"')" \
BUDGET_SDC="$$(sed -n 's/^set ::so::sdc \[list "\(.*\)"\]$$/\1/p' $$sta)" \
BUDGET_DB=$(1)/layout/final.odb BUDGET_SPEF=$(1)/parasitics/slow_1p08V_125C.spef \
BUDGET_UNCERTAINTY=0.25 BUDGET_CSV=$(2) $(SIGNOFF_STA) $(ROOT)/checks/layout/boundary_budget.tcl > $(2:.csv=.log) 2>&1; \
status=$$?; grep '^BOUNDARY BUDGET' $(2:.csv=.log) || status=1; \
if grep -q 'BOUNDARY BUDGET ERROR' $(2:.csv=.log); then status=1; fi; [ $$status -eq 0 ]
endef

.PHONY: baseline-2-1-classes
baseline-2-1-classes:
	@for level in rmh_port_pair rmh_top; do for mode in func shift; do \
	  $(call endpoint_run,$(B21_OUT)/$$level,$$mode,0.0,$(B21_OUT)/$$level.$$mode.failing.tsv) || exit 1; \
	done; \
	$(call endpoint_run,$(B21_OUT)/$$level,func,0.3,$(B21_OUT)/$$level.func.near.tsv) || exit 1; \
	done
	@$(call budget_run,$(B21_OUT)/rmh_top,$(B21_OUT)/boundary_budget.csv)

# BASELINE CLASSES AFTER THE CHANGE
# The worst setup path of every baseline class, on the baseline and on
# release 2.1's sign-off runs, and the table of 2.0 against 2.1 from the
# sign-off reports and routed netlists.
B21_CLASSES := $(ROOT)/checks/layout/baseline_classes.tsv
B21_COMPARE := $(BUILD)/checks_layout_2_1/compare

# $(call class_run,sign-off folder,level,log)
define class_run
sta=$(1)/timing/func/slow_1p08V_125C/sta.tcl; \
CLASS_LIBS="$$(sed -n 's/^set ::so::libs \[list \(.*\)\]$$/\1/p' $$sta | tr -d '"')" \
CLASS_SDC="$$(sed -n 's/^set ::so::sdc \[list "\(.*\)"\]$$/\1/p' $$sta)" \
CLASS_DB=$(1)/layout/final.odb CLASS_SPEF=$(1)/parasitics/slow_1p08V_125C.spef \
CLASS_TABLE=$(B21_CLASSES) CLASS_LEVEL=$(2) $(SIGNOFF_STA) $(ROOT)/checks/layout/class_slack.tcl > $(3) 2>&1; \
status=$$?; grep '^CLASS' $(3) || status=1; [ $$status -eq 0 ]
endef

.PHONY: compare-2-1
compare-2-1:
	@mkdir -p $(B21_COMPARE)
	@for run in baseline release; do \
	  pair=$(B21_OUT)/rmh_port_pair; top=$(B21_OUT)/rmh_top; \
	  [ $$run = release ] && pair=$(BUILD)/signoff/rmh_port_pair_2_1 && top=$(BUILD)/signoff/rmh_top_2_1; \
	  echo "$$run:"; \
	  $(call class_run,$$pair,pair,$(B21_COMPARE)/classes_pair_$$run.log) || exit 1; \
	  $(call class_run,$$top,top,$(B21_COMPARE)/classes_top_$$run.log) || exit 1; \
	done
	python3 $(ROOT)/checks/layout/release_table.py --labels 2.0 2.1 \
	  --pair-reports $(BUILD)/signoff/rmh_port_pair_2_0/report.json $(BUILD)/signoff/rmh_port_pair_2_1/report.json \
	  --top-reports $(BUILD)/signoff/rmh_top_2_0/report.json $(BUILD)/signoff/rmh_top_2_1/report.json \
	  --pair-netlists $(P20_RESULTS)/6_final.v $(P21_RESULTS)/6_final.v \
	  --top-netlists $(T20_RESULTS)/6_final.v $(T21_RESULTS)/6_final.v --out $(B21_COMPARE)/release_table.rst

# SCAN ENABLE AGAINST THE FABRIC CLOCK
# Hold of a scan_en change at the fabric clock's edge into the fabric side's
# flops, in shift mode at the slow and fast corners of each release's top
# sign-off run. Releases 1.0 to 2.1 miss it (a listed weakness).
# $(call scan_enable_run,sign-off folder,corner,label)
define scan_enable_run
sta=$(1)/timing/shift/$(2)/sta.tcl; \
SCAN_LIBS="$$(sed -n 's/^set ::so::libs \[list \(.*\)\]$$/\1/p' $$sta | tr -d '"')" \
SCAN_SDC="$$(sed -n 's/^set ::so::sdc \[list "\(.*\)"\]$$/\1/p' $$sta)" \
SCAN_DB=$(1)/layout/final.odb SCAN_SPEF=$(1)/parasitics/$(2).spef SCAN_LABEL="$(3)" \
  $(SIGNOFF_STA) $(ROOT)/checks/layout/scan_enable_fabric.tcl > $(B21_COMPARE)/scan_enable_$(notdir $(1))_$(2).log 2>&1; \
status=$$?; grep '^SCAN ENABLE' $(B21_COMPARE)/scan_enable_$(notdir $(1))_$(2).log || status=1; [ $$status -eq 0 ]
endef

SCAN_ENABLE_TOPS ?= rmh_top_2_0 rmh_top_2_1

.PHONY: scan-enable-fabric
scan-enable-fabric:
	@mkdir -p $(B21_COMPARE)
	@[ -n "$(SCAN_ENABLE_TOPS)" ] || { echo "SCAN ENABLE ERROR: no top named"; exit 1; }
	@fail=0; for top in $(SCAN_ENABLE_TOPS); do for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  $(call scan_enable_run,$(BUILD)/signoff/$${top},$${corner},$${top} $${corner}) || fail=1; \
	done; done; [ $$fail -eq 0 ]

# AHB-LITE WAIT STATES
# Core-side reads on the 1.2 copy's RTL at the core period of a release, as
# the clocks drift through every phase: at most six wait states after an
# idle bus and seven back to back. AHB_WAIT_BOUNDS changes the bounds, so
# that the run is seen to fail on the five that 1.x stated.
# AHB_WAIT_SOURCE and AHB_WAIT_COPY name another release's RTL.
AHB_WAIT_PERIOD ?= 7.69
AHB_WAIT_BOUNDS ?= +idle_bound=6 +back_to_back_bound=7
AHB_WAIT_OUT ?= $(BUILD)/checks_sim_2_1/ahb_wait
AHB_WAIT_SOURCE ?= $(R12_SRC)
AHB_WAIT_COPY ?= source-1-2

.PHONY: check-ahb-wait
check-ahb-wait: $(TB_BUILD)/kit_cells.v $(AHB_WAIT_COPY)
	@mkdir -p $(AHB_WAIT_OUT)
	@printf '%s\n' $(TB_BUILD)/kit_cells.v $(CHECK_SRAMS) $(addprefix $(AHB_WAIT_SOURCE)/,$(TB_RTL)) $(ROOT)/checks/ahb_wait_tb.sv \
	  > $(AHB_WAIT_OUT)/files.f
	@$(call check_simulate,$(AHB_WAIT_OUT)/files.f,ahb_wait_tb,+period_ns=$(AHB_WAIT_PERIOD) $(AHB_WAIT_BOUNDS),$(AHB_WAIT_OUT)/$(AHB_WAIT_PERIOD).log); \
	status=$$?; grep -h '^AHB WAIT' $(AHB_WAIT_OUT)/$(AHB_WAIT_PERIOD).log; \
	[ $$status -eq 0 ] && grep -q '^AHB WAIT PASS' $(AHB_WAIT_OUT)/$(AHB_WAIT_PERIOD).log
