# RESET ALONE
# Each reset alone from a random start of the RTL, at release 3.0's core
# period: the core then the fabric, the fabric then the core, the core only
# and the fabric only, each also in test mode, and both together. Included
# after tb/bench.mk, checks/checks.mk and the release sources, whose
# variables it takes.
# RESET_ALONE_SOURCE is the folder that holds rtl/ and tb/: release 1.2's
# copy by default, 1.1's copy or the project's own.
RESET_ALONE_SOURCE ?= $(R12_SRC)
RESET_ALONE_COPY ?= $(if $(filter $(R12_SRC),$(RESET_ALONE_SOURCE)),source-1-2,$(if $(filter $(R11_SRC),$(RESET_ALONE_SOURCE)),source-1-1))
RESET_ALONE_PERIOD ?= 7.69
RESET_ALONE_OUT ?= $(BUILD)/checks_sim_3_0/reset_alone
RESET_ALONE_JOBS ?= 4
RESET_ALONE_SECONDS ?= 120

# Starts of each sequence, numbered from 1, and the test-mode starts that
# follow them. A start's number seeds both its random state and its stimulus.
RESET_ALONE_SEQUENCES ?= core_fabric fabric_core core fabric
RESET_ALONE_STARTS ?= 60
RESET_ALONE_TEST_STARTS ?= 15
RESET_ALONE_BOTH_STARTS ?= 20

RESET_ALONE_BENCH := tb/rmh_ref_model.sv tb/rmh_pcs_source.sv tb/rmh_pcs_sink.sv tb/rmh_ahb_master.sv

# $(call reset_alone_files,source folder)
reset_alone_files = $(TB_BUILD)/kit_cells.v $(CHECK_SRAMS) $(addprefix $(1)/,$(TB_RTL) $(RESET_ALONE_BENCH)) \
  $(ROOT)/checks/reset_alone_tb.sv

# $(call reset_alone_runs,file list,start list,run folder): one simulation a
# line of the start list, which gives the sequence, the seed and test mode
reset_alone_runs = xargs -P $(RESET_ALONE_JOBS) -L 1 sh -c 'timeout $(RESET_ALONE_SECONDS) \
  $(call check_simulate,$(1),reset_alone_tb,$(call check_random_start,$$1,rmh_top) +period_ns=$(RESET_ALONE_PERIOD) \
  +seed=$$1 +sequence=$$0 +test_mode=$$2,$(3)/$$0-$$1-$$2.log); echo $$? > $(3)/$$0-$$1-$$2.status' < $(2)

# $(call reset_alone_judge,run folder): sets name and first for the start
# in sequence, seed and mode, with first empty where the start passed. A
# start passes only on exit 0 with the bench's pass line and no error.
define reset_alone_judge
name="$$sequence/$$seed"; [ "$$mode" = 1 ] && name="$$name test mode"; \
log=$(1)/$$sequence-$$seed-$$mode.log; \
status=$$(cat $(1)/$$sequence-$$seed-$$mode.status 2>/dev/null); \
verdict=$$(grep '^RESET ALONE ' $$log 2>/dev/null | tail -1); \
first=; \
if [ ! -s $$log ]; then first="no log"; \
elif [ "$$status" = 124 ]; then first="no verdict in $(RESET_ALONE_SECONDS) s"; \
elif grep -q '^ERROR' $$log; then first=$$(grep -m1 '^ERROR' $$log | sed 's/^ERROR:* *//' | cut -c1-240); \
elif [ -z "$$verdict" ]; then first="no verdict, exit $${status:-none}: $$(grep -v '^ *$$' $$log | tail -1 | cut -c1-160)"; \
elif [ "$${verdict%%:*}" != "RESET ALONE PASS" ]; then first="$$verdict"; \
elif [ "$$status" != 0 ]; then first="exit $${status:-none} after the pass line"; \
fi
endef

.PHONY: check-reset-alone check-reset-alone-cases

check-reset-alone: $(TB_BUILD)/kit_cells.v $(RESET_ALONE_COPY)
	@for file in $(call reset_alone_files,$(RESET_ALONE_SOURCE)); do \
	  [ -f $$file ] || { echo "RESET ALONE FAIL: $$file is missing"; exit 1; }; \
	done
	@rm -rf $(RESET_ALONE_OUT)/runs
	@mkdir -p $(RESET_ALONE_OUT)/runs
	@printf '%s\n' $(call reset_alone_files,$(RESET_ALONE_SOURCE)) > $(RESET_ALONE_OUT)/files.f
	@for sequence in $(RESET_ALONE_SEQUENCES); do \
	  for seed in $$(seq 1 $(RESET_ALONE_STARTS)); do echo "$$sequence $$seed 0"; done; \
	  for seed in $$(seq $$(($(RESET_ALONE_STARTS) + 1)) $$(($(RESET_ALONE_STARTS) + $(RESET_ALONE_TEST_STARTS)))); do \
	    echo "$$sequence $$seed 1"; \
	  done; \
	done > $(RESET_ALONE_OUT)/starts.txt; \
	for seed in $$(seq 1 $(RESET_ALONE_BOTH_STARTS)); do echo "both $$seed 0"; done >> $(RESET_ALONE_OUT)/starts.txt
	@$(call reset_alone_runs,$(RESET_ALONE_OUT)/files.f,$(RESET_ALONE_OUT)/starts.txt,$(RESET_ALONE_OUT)/runs)
	@total=0; count=0; failed=; \
	while read -r sequence seed mode; do \
	  total=$$((total + 1)); \
	  $(call reset_alone_judge,$(RESET_ALONE_OUT)/runs); \
	  if [ -n "$$first" ]; then \
	    count=$$((count + 1)); failed="$$failed; $$name: $$first"; \
	    echo "start $$name: exit $${status:-none}, $$first"; \
	  fi; \
	done < $(RESET_ALONE_OUT)/starts.txt; \
	if [ $$total -eq 0 ]; then echo "RESET ALONE FAIL: no starts listed"; exit 1; fi; \
	if [ $$count -gt 0 ]; then echo "RESET ALONE FAIL: $$count of $$total starts fail:$${failed#;}"; exit 1; fi; \
	echo "RESET ALONE PASS: $$total of $$total starts ($(RESET_ALONE_STARTS) of each of $(RESET_ALONE_SEQUENCES)," \
	  "$(RESET_ALONE_TEST_STARTS) more of each in test mode, $(RESET_ALONE_BOTH_STARTS) of both together;" \
	  "$(RESET_ALONE_PERIOD) ns, $(RESET_ALONE_SOURCE))"

# BAD INPUTS
# Mutants of the RTL, each made by sed in a copy under the output folder,
# and the starts that must expose each. A case is caught when a start fails
# and every failing start fails first on the expected error.
#   push_lost: the fabric no longer pushes its copy after a core reset
#   alone. Only a core reset after the fabric's reload exposes it, since the
#   fabric's own reset pushes too.
#   thresholds_stuck: the ingress pause thresholds keep their reset values,
#   which a configuration other than the reset one exposes in traffic.
#   pcs_early: rst_pcs_n rises on the second core edge after rst_core_n.
RESET_ALONE_CASES = $(RESET_ALONE_OUT)/cases

RESET_ALONE_CASE_NAMES := push_lost thresholds_stuck pcs_early
RESET_ALONE_CASE_FILE_push_lost := rtl/rmh_config_fabric.sv
RESET_ALONE_CASE_SED_push_lost := s/need_push  <= 1.b1;/need_push  <= need_push;/
RESET_ALONE_CASE_STARTS_push_lost := fabric_core:1:0 fabric_core:2:0 fabric_core:3:0 fabric_core:4:0
RESET_ALONE_CASE_ERROR_push_lost := STATUS never showed the core ready
RESET_ALONE_CASE_FILE_thresholds_stuck := rtl/rmh_ingress_queue.sv
RESET_ALONE_CASE_SED_thresholds_stuck := s/threshold <= cfg_word_thr;/threshold <= WORD_THR_RESET;/; s/threshold <= cfg_desc_thr;/threshold <= DESC_THR_RESET;/
RESET_ALONE_CASE_STARTS_thresholds_stuck := core_fabric:1:0 core_fabric:2:0 core_fabric:3:0 core_fabric:4:0
RESET_ALONE_CASE_ERROR_thresholds_stuck := rx[0-7]_pause (high|low)
RESET_ALONE_CASE_FILE_pcs_early := rtl/rmh_top.sv
RESET_ALONE_CASE_SED_pcs_early := s/negedge rst_core_sync_n) begin/negedge u_core_reset.stage1) begin/; s/if (!rst_core_sync_n) rst_pcs_n/if (!u_core_reset.stage1) rst_pcs_n/
RESET_ALONE_CASE_STARTS_pcs_early := core:1:0 fabric_core:1:0
RESET_ALONE_CASE_ERROR_pcs_early := rst_pcs_n rose 2 core edges after rst_core_n rose

# Starts with both resets together on the first two mutants, reported
# without a verdict, since the reset configuration hides both.
RESET_ALONE_CASE_BOTH := both:1:0 both:2:0 both:3:0 both:4:0

# $(call reset_alone_case,name)
define reset_alone_case
rm -rf $(RESET_ALONE_CASES)/$(1) && mkdir -p $(RESET_ALONE_CASES)/$(1)/runs \
  && cp -r $(RESET_ALONE_SOURCE)/rtl $(RESET_ALONE_SOURCE)/tb $(RESET_ALONE_CASES)/$(1)/ \
  && sed -i -e '$(RESET_ALONE_CASE_SED_$(1))' $(RESET_ALONE_CASES)/$(1)/$(RESET_ALONE_CASE_FILE_$(1)); \
if cmp -s $(RESET_ALONE_SOURCE)/$(RESET_ALONE_CASE_FILE_$(1)) $(RESET_ALONE_CASES)/$(1)/$(RESET_ALONE_CASE_FILE_$(1)); then \
  fail=1; echo "MISSED $(1): the mutation left $(RESET_ALONE_CASE_FILE_$(1)) unchanged"; \
else \
  printf '%s\n' $(call reset_alone_files,$(RESET_ALONE_CASES)/$(1)) > $(RESET_ALONE_CASES)/$(1)/files.f; \
  echo $(RESET_ALONE_CASE_STARTS_$(1)) | tr ' :' '\n ' > $(RESET_ALONE_CASES)/$(1)/starts.txt; \
  $(call reset_alone_runs,$(RESET_ALONE_CASES)/$(1)/files.f,$(RESET_ALONE_CASES)/$(1)/starts.txt,$(RESET_ALONE_CASES)/$(1)/runs); \
  total=0; caught=0; other=; caught_line=; \
  while read -r sequence seed mode; do \
    total=$$((total + 1)); \
    $(call reset_alone_judge,$(RESET_ALONE_CASES)/$(1)/runs); \
    if [ -z "$$first" ]; then :; \
    elif echo "$$first" | grep -q -E '$(RESET_ALONE_CASE_ERROR_$(1))'; then \
      caught=$$((caught + 1)); [ -n "$$caught_line" ] || caught_line="$$name: $$first"; \
    else \
      other="$$other; $$name: $$first"; \
    fi; \
  done < $(RESET_ALONE_CASES)/$(1)/starts.txt; \
  if [ $$caught -gt 0 ] && [ -z "$$other" ]; then \
    echo "caught $(1): $$caught of $$total starts fail, first $$caught_line"; \
  else \
    fail=1; echo "MISSED $(1): $$caught of $$total starts fail on the expected error$${other:+, others fail otherwise$$other}"; \
  fi; \
fi;
endef

# $(call reset_alone_both,name): the mutant's starts with both resets together
define reset_alone_both
echo $(RESET_ALONE_CASE_BOTH) | tr ' :' '\n ' > $(RESET_ALONE_CASES)/$(1)/both.txt; \
$(call reset_alone_runs,$(RESET_ALONE_CASES)/$(1)/files.f,$(RESET_ALONE_CASES)/$(1)/both.txt,$(RESET_ALONE_CASES)/$(1)/runs); \
total=0; count=0; \
while read -r sequence seed mode; do \
  total=$$((total + 1)); \
  $(call reset_alone_judge,$(RESET_ALONE_CASES)/$(1)/runs); \
  [ -z "$$first" ] || count=$$((count + 1)); \
done < $(RESET_ALONE_CASES)/$(1)/both.txt; \
echo "$(1) with both resets together: $$count of $$total starts fail";
endef

check-reset-alone-cases: $(TB_BUILD)/kit_cells.v $(RESET_ALONE_COPY)
	@mkdir -p $(RESET_ALONE_CASES)
	@fail=0; \
	$(foreach case,$(RESET_ALONE_CASE_NAMES),$(call reset_alone_case,$(case))) \
	$(foreach case,push_lost thresholds_stuck,$(call reset_alone_both,$(case))) \
	[ $$fail -eq 0 ]
