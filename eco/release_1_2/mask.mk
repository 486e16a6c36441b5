# RELEASE 1.2 MASK LIST
# The streams are read as they stand and are not prerequisites, so that
# asking for the list never starts a layout run. A missing stream fails.
MASK_DIR := $(ROOT)/eco/release_1_2
MASK_PYTHON ?= $(or $(PYTHON_EXE),python3)
MASK_TECH ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
MASK_TOP ?= rmh_top
MASK_FIRST ?= $(BUILD)/rmh_top_1_1/final.gds
MASK_SECOND ?= $(BUILD)/rmh_top_1_2/final.gds
MASK_CSV ?= $(BUILD)/rmh_top_1_2/mask_list.csv

# $(call mask_list,first stream,second stream,top cell,csv)
mask_list = timeout 1800 $(MASK_PYTHON) $(MASK_DIR)/mask_list.py $(1) $(2) --top $(3) --csv $(4) --tech $(MASK_TECH)

.PHONY: mask-list-1-2 check-mask-list-cases

mask-list-1-2:
	$(call mask_list,$(MASK_FIRST),$(MASK_SECOND),$(MASK_TOP),$(MASK_CSV))

# BAD INPUTS
# Streams derived from MASK_CASES_SOURCE at run time: one standard cell of the
# top moved by a site, one metal square added, a square on a layer the kit
# lacks, a cut-off stream and a top cell that is not there. The source
# compared with itself must show no layer.
MASK_CASES_SOURCE ?= $(BUILD)/rmh_top_1_1/final.gds
MASK_CASES := $(BUILD)/mask_list_cases
MASK_CASE = $(MASK_PYTHON) $(ROOT)/tests/cases/mask_list_case.py
MASK_CASE_METAL := Metal3

# $(call mask_expect,case,exit status,line pattern,first,second,top)
define mask_expect
$(call mask_list,$(4),$(5),$(6),$(MASK_CASES)/$(1).csv) > $(MASK_CASES)/$(1).log 2>&1; status=$$?; \
line=$$(tail -1 $(MASK_CASES)/$(1).log); \
if [ $$status -eq $(2) ] && grep -q -x -E '$(3)' <<< "$$line"; then \
  echo "$(1): $$line"; \
else \
  fail=1; echo "MISSED $(1) (exit $$status): $$line"; \
fi
endef

check-mask-list-cases:
	@rm -rf $(MASK_CASES) && mkdir -p $(MASK_CASES)
	@$(MASK_CASE) moved $(MASK_CASES_SOURCE) $(MASK_CASES)/moved.gds --top $(MASK_TOP) --tech $(MASK_TECH)
	@$(MASK_CASE) metal $(MASK_CASES_SOURCE) $(MASK_CASES)/metal.gds --top $(MASK_TOP) --tech $(MASK_TECH) --mask $(MASK_CASE_METAL)
	@$(MASK_CASE) unknown $(MASK_CASES_SOURCE) $(MASK_CASES)/unknown.gds --top $(MASK_TOP) --tech $(MASK_TECH) --layer 999/0
	@head -c 4000000 $(MASK_CASES_SOURCE) > $(MASK_CASES)/truncated.gds
	@fail=0; \
	$(call mask_expect,same,0,MASK LIST PASS: 0 layers differ$(comma) none below Metal1,$(MASK_CASES_SOURCE),$(MASK_CASES_SOURCE),$(MASK_TOP)); \
	$(call mask_expect,moved,1,MASK LIST FAIL: layers below Metal1 differ \(.*\),$(MASK_CASES_SOURCE),$(MASK_CASES)/moved.gds,$(MASK_TOP)); \
	$(call mask_expect,metal,0,MASK LIST PASS: 1 layers differ \($(MASK_CASE_METAL) 1\)$(comma) none below Metal1,$(MASK_CASES_SOURCE),$(MASK_CASES)/metal.gds,$(MASK_TOP)); \
	$(call mask_expect,unknown,1,MASK LIST FAIL: layers unknown to the kit \(999/0\),$(MASK_CASES_SOURCE),$(MASK_CASES)/unknown.gds,$(MASK_TOP)); \
	$(call mask_expect,truncated,1,MASK LIST FAIL: cannot read .*,$(MASK_CASES_SOURCE),$(MASK_CASES)/truncated.gds,$(MASK_TOP)); \
	$(call mask_expect,top,1,MASK LIST FAIL: top cell .* is not in .*,$(MASK_CASES_SOURCE),$(MASK_CASES_SOURCE),$(MASK_TOP)_missing); \
	[ $$fail -eq 0 ]
