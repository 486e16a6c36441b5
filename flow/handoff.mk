# HAND-OFF
# Every view of a level comes from one routed database. HANDOFF_SOURCE names
# the databases: release_3_0, the default, release_2_2, release_2_1, release_2_0,
# release_1_2, release_1_1, or release 1.0's frozen and eco. Each source's views go
# through the same rules into build/handoff/SOURCE.
HANDOFF_SOURCES := release_3_0 release_2_2 release_2_1 release_2_0 release_1_2 release_1_1 frozen eco
HANDOFF_SOURCE ?= release_3_0
ifeq ($(filter $(HANDOFF_SOURCE),$(HANDOFF_SOURCES)),)
$(error HANDOFF_SOURCE is one of $(HANDOFF_SOURCES), not $(HANDOFF_SOURCE))
endif
HANDOFF_DIR := $(BUILD)/handoff/$(HANDOFF_SOURCE)
HANDOFF_CORNERS := slow typ fast
HANDOFF_SCRIPTS := $(ROOT)/flow/common
HANDOFF_ECO_PAIR_DB ?= $(ECO_PAIR_RESULTS)/6_final.odb
HANDOFF_ECO_TOP_DB ?= $(ECO_TOP_RESULTS)/6_final.odb

# Each source's databases and layouts. Release 1.1's come from the make files
# of eco/release_1_1, which also give each level a list of its spare cells.
HANDOFF_PAIR_DB_frozen = $(PAIR_RESULTS)/6_final.odb
HANDOFF_TOP_DB_frozen = $(TOP_RESULTS)/6_final.odb
HANDOFF_PAIR_LAYOUT_frozen = $(PAIR_WORK)/final.gds
HANDOFF_TOP_LAYOUT_frozen = $(TOP_BUILD)/final.gds

HANDOFF_PAIR_DB_eco = $(HANDOFF_ECO_PAIR_DB)
HANDOFF_TOP_DB_eco = $(HANDOFF_ECO_TOP_DB)
HANDOFF_PAIR_LAYOUT_eco = $(ECO_PAIR_WORK)/final.gds
HANDOFF_TOP_LAYOUT_eco = $(ECO_TOP_WORK)/final.gds

HANDOFF_PAIR_DB_release_1_1 = $(R11_PAIR_RESULTS)/6_final.odb
HANDOFF_TOP_DB_release_1_1 = $(R11_TOP_RESULTS)/6_final.odb
HANDOFF_PAIR_LAYOUT_release_1_1 = $(R11_PAIR_WORK)/final.gds
HANDOFF_TOP_LAYOUT_release_1_1 = $(R11_TOP_WORK)/final.gds
HANDOFF_SPARES_rmh_port_pair_release_1_1 = $(R11_PAIR_WORK)/spare_cells.csv
HANDOFF_SPARES_rmh_top_release_1_1 = $(R11_TOP_WORK)/spare_cells.csv

# Release 1.2 changes the top alone and keeps 1.1's partition. Its top also
# hands over the mask list, and its spare list marks the cells it uses.
HANDOFF_PAIR_DB_release_1_2 = $(R11_PAIR_RESULTS)/6_final.odb
HANDOFF_TOP_DB_release_1_2 = $(R12_TOP_RESULTS)/6_final.odb
HANDOFF_PAIR_LAYOUT_release_1_2 = $(R11_PAIR_WORK)/final.gds
HANDOFF_TOP_LAYOUT_release_1_2 = $(R12_TOP_WORK)/final.gds
HANDOFF_SPARES_rmh_port_pair_release_1_2 = $(R11_PAIR_WORK)/spare_cells.csv
HANDOFF_SPARES_rmh_top_release_1_2 = $(R12_TOP_WORK)/spare_cells.csv
HANDOFF_MASKS_rmh_top_release_1_2 = $(R12_TOP_WORK)/mask_list.csv

# Release 2.0 is a new layout of both levels, each with its spare list.
HANDOFF_PAIR_DB_release_2_0 = $(P20_RESULTS)/6_final.odb
HANDOFF_TOP_DB_release_2_0 = $(T20_RESULTS)/6_final.odb
HANDOFF_PAIR_LAYOUT_release_2_0 = $(P20_WORK)/final.gds
HANDOFF_TOP_LAYOUT_release_2_0 = $(T20_WORK)/final.gds
HANDOFF_SPARES_rmh_port_pair_release_2_0 = $(P20_WORK)/spare_cells.csv
HANDOFF_SPARES_rmh_top_release_2_0 = $(T20_WORK)/spare_cells.csv

# Release 2.1 is a new layout of both levels too. Its constraints stand in a
# folder of their own.
HANDOFF_PAIR_DB_release_2_1 = $(P21_RESULTS)/6_final.odb
HANDOFF_TOP_DB_release_2_1 = $(T21_RESULTS)/6_final.odb
HANDOFF_PAIR_LAYOUT_release_2_1 = $(P21_WORK)/final.gds
HANDOFF_TOP_LAYOUT_release_2_1 = $(T21_WORK)/final.gds
HANDOFF_SPARES_rmh_port_pair_release_2_1 = $(P21_WORK)/spare_cells.csv
HANDOFF_SPARES_rmh_top_release_2_1 = $(T21_WORK)/spare_cells.csv
HANDOFF_CONSTRAINTS_release_2_1 = release_2_1/

# Release 2.2 likewise
HANDOFF_PAIR_DB_release_3_0 = $(P30_RESULTS)/6_final.odb
HANDOFF_TOP_DB_release_3_0 = $(T30_RESULTS)/6_final.odb
HANDOFF_PAIR_LAYOUT_release_3_0 = $(P30_WORK)/final.gds
HANDOFF_TOP_LAYOUT_release_3_0 = $(T30_WORK)/final.gds
HANDOFF_SPARES_rmh_port_pair_release_3_0 = $(P30_WORK)/spare_cells.csv
HANDOFF_SPARES_rmh_top_release_3_0 = $(T30_WORK)/spare_cells.csv
HANDOFF_CONSTRAINTS_release_3_0 = release_3_0/
HANDOFF_PAIR_DB_release_2_2 = $(P22_RESULTS)/6_final.odb
HANDOFF_TOP_DB_release_2_2 = $(T22_RESULTS)/6_final.odb
HANDOFF_PAIR_LAYOUT_release_2_2 = $(P22_WORK)/final.gds
HANDOFF_TOP_LAYOUT_release_2_2 = $(T22_WORK)/final.gds
HANDOFF_SPARES_rmh_port_pair_release_2_2 = $(P22_WORK)/spare_cells.csv
HANDOFF_SPARES_rmh_top_release_2_2 = $(T22_WORK)/spare_cells.csv
HANDOFF_CONSTRAINTS_release_2_2 = release_2_2/

HANDOFF_PAIR_DB ?= $(HANDOFF_PAIR_DB_$(HANDOFF_SOURCE))
HANDOFF_TOP_DB ?= $(HANDOFF_TOP_DB_$(HANDOFF_SOURCE))
HANDOFF_PAIR_LAYOUT ?= $(HANDOFF_PAIR_LAYOUT_$(HANDOFF_SOURCE))
HANDOFF_TOP_LAYOUT ?= $(HANDOFF_TOP_LAYOUT_$(HANDOFF_SOURCE))

# Extraction rules by corner. The platform names one nominal rule set
# (RCX_RULES), which the ECO raises on Metal2 to Metal5. The slow and fast
# corners scale its capacitance by 1.12 and 0.88, the spread that sign-off
# gives these rules. The kit's magic-derived min and max sets give 2.2 to 2.8
# times its capacitance on the partition, so they are not used.
# Release 1.1 builds on the ECO's kit update, so it takes the raised rules too.
HANDOFF_RULES_SOURCE_frozen = $(KIT_DIR)/rcx_patterns.rules
HANDOFF_RULES_SOURCE_eco = $(ECO_RULES)
HANDOFF_RULES_SOURCE_release_1_1 = $(ECO_RULES)
HANDOFF_RULES_SOURCE_release_1_2 = $(ECO_RULES)
HANDOFF_RULES_SOURCE_release_2_0 = $(ECO_RULES)
HANDOFF_RULES_SOURCE_release_2_1 = $(ECO_RULES)
HANDOFF_RULES_SOURCE_release_3_0 = $(ECO_RULES)
HANDOFF_RULES_SOURCE_release_2_2 = $(ECO_RULES)
HANDOFF_RULES_SOURCE := $(HANDOFF_RULES_SOURCE_$(HANDOFF_SOURCE))
HANDOFF_RULES_FACTOR_slow := 1.12
HANDOFF_RULES_FACTOR_typ := 1
HANDOFF_RULES_FACTOR_fast := 0.88
HANDOFF_RCX_RULES_slow ?= $(HANDOFF_DIR)/rules/slow.rules
HANDOFF_RCX_RULES_typ ?= $(HANDOFF_DIR)/rules/typ.rules
HANDOFF_RCX_RULES_fast ?= $(HANDOFF_DIR)/rules/fast.rules

.PRECIOUS: $(HANDOFF_DIR)/rules/%.rules

$(HANDOFF_DIR)/rules/%.rules: $(HANDOFF_RULES_SOURCE) $(HANDOFF_SCRIPTS)/corner_rules.py
	mkdir -p $(@D)
	python3 $(HANDOFF_SCRIPTS)/corner_rules.py $< $@ --factor $(HANDOFF_RULES_FACTOR_$*)

HANDOFF_LEVELS := rmh_port_pair rmh_top
HANDOFF_MODES := func shift
HANDOFF_VIEWS = $(foreach level,$(HANDOFF_LEVELS),\
  $(addprefix $(HANDOFF_DIR)/$(level)/$(level),.gds .v .lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef)) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(level)/sdc/$(level)_$(mode).sdc) \
  $(HANDOFF_DIR)/$(level)/pin_order.csv \
  $(if $(HANDOFF_SPARES_$(level)_$(HANDOFF_SOURCE)),$(HANDOFF_DIR)/$(level)/spare_cells.csv) \
  $(if $(HANDOFF_MASKS_$(level)_$(HANDOFF_SOURCE)),$(HANDOFF_DIR)/$(level)/mask_list.csv))

.PHONY: handoff handoff-2-2 handoff-2-1 handoff-2-0 handoff-1-2 handoff-1-1 handoff-frozen handoff-eco pin-order pin-order-frozen pin-order-update

handoff: $(HANDOFF_VIEWS)
	@cd $(HANDOFF_DIR) && ls -l $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_VIEWS))

# The older releases' views: 2.2's, 2.1's, 2.0's, 1.2's, 1.1's, and release
# 1.0's two sets
handoff-2-2:
	$(MAKE) --no-print-directory handoff HANDOFF_SOURCE=release_2_2

handoff-2-1:
	$(MAKE) --no-print-directory handoff HANDOFF_SOURCE=release_2_1

handoff-2-0:
	$(MAKE) --no-print-directory handoff HANDOFF_SOURCE=release_2_0

handoff-1-2:
	$(MAKE) --no-print-directory handoff HANDOFF_SOURCE=release_1_2

handoff-1-1:
	$(MAKE) --no-print-directory handoff HANDOFF_SOURCE=release_1_1

handoff-frozen handoff-eco: handoff-%:
	$(MAKE) --no-print-directory handoff HANDOFF_SOURCE=$*

# PIN ORDER
# The committed pin order of each level is compared with the one written
# here from its final layout by the sign-off's rebuilt check. After a new
# layout that moves pins on purpose, renew it with pin-order-update.
pin-order: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/pin_order.csv)

# Release 1.0's sign-off compares the frozen layout's pin order
pin-order-frozen:
	$(MAKE) --no-print-directory pin-order HANDOFF_SOURCE=frozen

pin-order-update: pin-order
	for level in $(HANDOFF_LEVELS); do cp $(HANDOFF_DIR)/$$level/pin_order.csv $(ROOT)/flow/$$level/pin_order.csv; done

# CONSTRAINTS FOR THE TIMING VIEWS
# The SDCs are copied without their driving cells, which would otherwise be
# counted into every arc. Their neighbours go along, since they source them.
HANDOFF_SDC_VIEWS := $(HANDOFF_DIR)/sdc_views
HANDOFF_CONSTRAINTS := $(HANDOFF_CONSTRAINTS_$(HANDOFF_SOURCE))

$(HANDOFF_SDC_VIEWS)/%.sdc: $(ROOT)/constraints/%.sdc
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

# The libraries that time a level at a corner: the kit's standard cells and
# the partition's SRAMs or, at the top, the partition's view of the same
# corner and source. The top's SRAMs lie inside the partitions.
handoff_libs_rmh_port_pair = $(PAIR_VIEW_LIBS_$(1))
handoff_libs_rmh_top = $(firstword $(PAIR_VIEW_LIBS_$(1))) $(HANDOFF_DIR)/rmh_port_pair/rmh_port_pair_$(1).lib

# $(call handoff_level,level,database,layout rule's target,views it reads)
# Each corner's Liberty comes from a session of its own, because with several
# corners loaded the fast view takes the slow clock-to-output. The test pins
# stay free, so that the shift arcs are kept.
define handoff_level
$(HANDOFF_DIR)/$(1)/$(1).gds: $(3)
	mkdir -p $$(@D)
	cp $(basename $(2)).gds $$@

$(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).v &: $(3) $(HANDOFF_SCRIPTS)/handoff_layout.tcl
	mkdir -p $$(@D)/logs
	sha1sum $(2) > $$(@D)/source.sha1
	HANDOFF_DB=$(2) HANDOFF_LEF=$$(@D)/$(1).lef HANDOFF_VERILOG=$$(@D)/$(1).v \
	  $$(PNR_RUN) $(HANDOFF_SCRIPTS)/handoff_layout.tcl > $$(@D)/logs/layout.log 2>&1 \
	  || { tail -20 $$(@D)/logs/layout.log; exit 1; }

$(HANDOFF_DIR)/$(1)/$(1)_%.spef: $(3) $(HANDOFF_SCRIPTS)/handoff_spef.tcl $(HANDOFF_DIR)/rules/%.rules
	mkdir -p $$(@D)/logs
	HANDOFF_DB=$(2) HANDOFF_CORNER=$$* HANDOFF_RCX_RULES=$$(HANDOFF_RCX_RULES_$$*) HANDOFF_SPEF=$$@ \
	  $$(PNR_RUN) $(HANDOFF_SCRIPTS)/handoff_spef.tcl > $$(@D)/logs/spef_$$*.log 2>&1 \
	  || { tail -20 $$(@D)/logs/spef_$$*.log; exit 1; }

$(HANDOFF_DIR)/$(1)/$(1)_%.lib: $(HANDOFF_DIR)/$(1)/$(1)_%.spef $(4) \
  $(addprefix $(HANDOFF_SDC_VIEWS)/,$(HANDOFF_CONSTRAINTS)$(1)_func.sdc rmh_environment.sdc) $(HANDOFF_SCRIPTS)/handoff_liberty.tcl
	FREE_TEST_PINS=1 HANDOFF_LIBS="$$(call handoff_libs_$(1),$$*)" HANDOFF_DB=$(2) HANDOFF_SDC=$(HANDOFF_SDC_VIEWS)/$(HANDOFF_CONSTRAINTS)$(1)_func.sdc \
	  HANDOFF_SPEF=$$< HANDOFF_LIB=$$@ \
	  $$(PNR_RUN) $(HANDOFF_SCRIPTS)/handoff_liberty.tcl > $$(@D)/logs/liberty_$$*.log 2>&1 \
	  || { tail -20 $$(@D)/logs/liberty_$$*.log; exit 1; }

$(call handoff_delivered_sdcs,$(1)) &: $(3) $(HANDOFF_SDC_INPUTS) $(call handoff_sdc_views,$(1))
	mkdir -p $$(@D) $(HANDOFF_DIR)/$(1)/logs
	rm -f $$(@D)/rmh_environment.sdc
	$$(call handoff_sdc_session,$(1),$(2)) HANDOFF_SDC_TASK=write \
	  $$(PNR_RUN) $(HANDOFF_SCRIPTS)/handoff_sdc.tcl > $(HANDOFF_DIR)/$(1)/logs/sdc.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/$(1)/logs/sdc.log; exit 1; }
	grep "^HANDOFF-SDC wrote" $(HANDOFF_DIR)/$(1)/logs/sdc.log

$(HANDOFF_DIR)/$(1)/pin_order.csv: $(3) $(HANDOFF_SCRIPTS)/pin_order.py
	mkdir -p $$(@D)
	python3 $(HANDOFF_SCRIPTS)/pin_order.py $(basename $(2)).def $$@

$(if $(HANDOFF_SPARES_$(1)_$(HANDOFF_SOURCE)),$(HANDOFF_DIR)/$(1)/spare_cells.csv: $(HANDOFF_SPARES_$(1)_$(HANDOFF_SOURCE))
	mkdir -p $$(@D)
	cp $$< $$@)

$(if $(HANDOFF_MASKS_$(1)_$(HANDOFF_SOURCE)),$(HANDOFF_DIR)/$(1)/mask_list.csv: $(HANDOFF_MASKS_$(1)_$(HANDOFF_SOURCE))
	mkdir -p $$(@D)
	cp $$< $$@)

.PHONY: check-handoff-sdc-$(1)
check-handoff-sdc-$(1): $(call handoff_delivered_sdcs,$(1)) $(call handoff_sdc_views,$(1))
	mkdir -p $(HANDOFF_SDC_CHECK)
	$$(call handoff_sdc_session,$(1),$(2)) HANDOFF_SDC_TASK=check HANDOFF_VIEWS=$(HANDOFF_DIR)/$(1) \
	  HANDOFF_SDC_WORK=$(HANDOFF_SDC_CHECK)/$(1) HANDOFF_SDC_REPORT=$(HANDOFF_SDC_CHECK)/$(1).rpt \
	  $$(PNR_RUN) $(HANDOFF_SCRIPTS)/handoff_sdc.tcl > $(HANDOFF_SDC_CHECK)/$(1).log 2>&1; \
	  status=$$$$?; cat $(HANDOFF_SDC_CHECK)/$(1).rpt 2>/dev/null || tail -20 $(HANDOFF_SDC_CHECK)/$(1).log; \
	  exit $$$$status
endef

# DELIVERED CONSTRAINTS
# Each level's SDC of each mode stands alone: handoff_sdc.tcl reads the
# project's SDC in a timing session on the final database, with the built
# tree and the level's SPEF at every corner, and writes each constraint that
# ran with the values it took. The port delays' references are the register
# clock pins that the sign-off's helper gives there, and the comments go
# along. The environment file is folded in and is no view of its own.
HANDOFF_SDC_INPUTS := $(HANDOFF_SCRIPTS)/handoff_sdc.tcl $(wildcard $(ROOT)/constraints/*.sdc) \
  $(if $(HANDOFF_CONSTRAINTS),$(wildcard $(ROOT)/constraints/$(HANDOFF_CONSTRAINTS)*.sdc))
handoff_delivered_sdcs = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/sdc/$(1)_$(mode).sdc)
handoff_sdc_views = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef $(call handoff_libs_$(1),$(corner)))

# $(call handoff_sdc_session,level,database): the variables of a session of handoff_sdc.tcl
handoff_sdc_session = HANDOFF_LEVEL=$(1) HANDOFF_DB=$(2) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_MODES="$(HANDOFF_MODES)" \
  $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)="$(call handoff_libs_$(1),$(corner))" \
    HANDOFF_SPEF_$(corner)=$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),HANDOFF_PROJECT_SDC_$(mode)=$(ROOT)/constraints/$(HANDOFF_CONSTRAINTS)$(1)_$(mode).sdc \
    HANDOFF_DELIVERED_SDC_$(mode)=$(HANDOFF_DIR)/$(1)/sdc/$(1)_$(mode).sdc)

# EQUAL SLACKS
# One timing session on each level's final database reads every mode's
# project SDC and delivered SDC into modes of their own, at every corner with
# the level's SPEF, and compares their worst setup and hold slacks and the
# constraints as the timer writes them. A delivered SDC that sources a file
# outside the level's views, or that the timer reads with an error or
# warning, fails too. Reports go to build/checks_handoff_sdc/SOURCE.
HANDOFF_SDC_CHECK := $(BUILD)/checks_handoff_sdc/$(HANDOFF_SOURCE)

.PHONY: check-handoff-sdc check-handoff-cases handoff-sdc-cases

check-handoff-sdc:
	@fail=0; for level in $(HANDOFF_LEVELS); do \
	  $(MAKE) --no-print-directory check-handoff-sdc-$$level || { echo "FAIL check-handoff-sdc $$level ($(HANDOFF_SOURCE))"; fail=1; }; \
	done; [ $$fail -eq 0 ]

$(eval $(call handoff_level,rmh_port_pair,$(HANDOFF_PAIR_DB),$(HANDOFF_PAIR_LAYOUT),))
$(eval $(call handoff_level,rmh_top,$(HANDOFF_TOP_DB),$(HANDOFF_TOP_LAYOUT),$(HANDOFF_DIR)/rmh_port_pair/rmh_port_pair_%.lib))

# BAD INPUTS
# Two delivered SDCs of the frozen partition's functional mode: one whose
# port delays still take their reference from the sign-off's helper, by a
# source outside the views, and one with a port delay changed. The check
# must fail on each, for its own reason: the first only on the source, since
# its slacks agree, and the second on the hold slacks and on the constraints.
HANDOFF_CASES_SOURCE := frozen
HANDOFF_CASES := $(BUILD)/checks_handoff_sdc/cases
handoff_sdc_case = $(call handoff_sdc_session,rmh_port_pair,$(HANDOFF_PAIR_DB)) HANDOFF_SDC_TASK=check \
  HANDOFF_MODES=func HANDOFF_DELIVERED_SDC_func=$(ROOT)/tests/cases/$(1).sdc HANDOFF_VIEWS=$(HANDOFF_DIR)/rmh_port_pair \
  HANDOFF_SDC_WORK=$(HANDOFF_CASES)/$(1) HANDOFF_SDC_REPORT=$(HANDOFF_CASES)/$(1).rpt \
  $(PNR_RUN) $(HANDOFF_SCRIPTS)/handoff_sdc.tcl > $(HANDOFF_CASES)/$(1).log 2>&1

check-handoff-cases:
	$(MAKE) --no-print-directory handoff-sdc-cases HANDOFF_SOURCE=$(HANDOFF_CASES_SOURCE)

handoff-sdc-cases: $(call handoff_sdc_views,rmh_port_pair) $(HANDOFF_SDC_INPUTS) \
  $(addprefix $(ROOT)/tests/cases/,handoff_sdc_outside_source.sdc handoff_sdc_port_delay.sdc)
	mkdir -p $(HANDOFF_CASES)
	! $(call handoff_sdc_case,handoff_sdc_outside_source)
	grep "^FAIL" $(HANDOFF_CASES)/handoff_sdc_outside_source.rpt
	grep -q "^FAIL func: the delivered SDC sources /opt/signoff/sdc.tcl, outside the views" $(HANDOFF_CASES)/handoff_sdc_outside_source.rpt
	! grep -q "^FAIL func [a-z]* \(setup\|hold\):" $(HANDOFF_CASES)/handoff_sdc_outside_source.rpt
	! $(call handoff_sdc_case,handoff_sdc_port_delay)
	grep "^FAIL" $(HANDOFF_CASES)/handoff_sdc_port_delay.rpt
	grep -q "^FAIL func fast hold:" $(HANDOFF_CASES)/handoff_sdc_port_delay.rpt
	grep -q "^FAIL func: the timer writes the two constraint sets differently" $(HANDOFF_CASES)/handoff_sdc_port_delay.rpt
	@echo "check-handoff-sdc fails on both bad inputs"
