# RELEASE 1.1 SOURCES
# Release 1.0's RTL and bench stay as released. Release 1.1 is a copy of both
# with these patches applied in order: the saturating error counters (RTL and
# reference model), and the partition's unit gates open during reset.
R11 := $(BUILD)/release_1_1
R11_SRC := $(R11)/src
R11_PATCHES := $(ROOT)/eco/release_1_1/saturating_counters.patch
R11_PATCHES += $(ROOT)/eco/release_1_1/partition_gates_open_in_reset.patch

.PHONY: source-1-1 check-counters ci-1-1
source-1-1: $(R11_SRC)/applied.txt

# The copy is made again whenever a patch's text differs from the one that
# was applied, even with an older time stamp (a patch of the patch, or a
# copy of the project whose files have new times).
R11_DIGEST = cd $(ROOT) && sha1sum $(patsubst $(ROOT)/%,%,$(R11_PATCHES))
R11_STALE := $(shell [ "$$($(R11_DIGEST) 2>&1)" = "$$(cat $(R11_SRC)/applied.txt 2>/dev/null)" ] || echo stale)

.PHONY: r11-stale
r11-stale:

$(R11_SRC)/applied.txt: $(R11_PATCHES) $(wildcard $(ROOT)/rtl/*) $(wildcard $(ROOT)/tb/*) $(if $(R11_STALE),r11-stale)
	rm -rf $(R11_SRC)
	mkdir -p $(R11_SRC)
	cp -r $(ROOT)/rtl $(ROOT)/tb $(R11_SRC)/
	for patch in $(R11_PATCHES); do \
	  patch -s -p1 -d $(R11_SRC) < $$patch || { echo "FAIL $$patch does not apply"; exit 1; }; \
	done
	$(R11_DIGEST) > $@

# COUNTER BENCH
# The error counters' saturation and the other counters' wrap at their top
# counts, reached by deposits into the counter registers (tb/rmh_counter_tb.sv),
# on the 1.1 copy in the simulator. One PASS or FAIL line; exit 1 on failure.
# A later release runs it on its own copy by setting the three COUNTERS_
# variables below.
COUNTERS_COPY := source-1-1
COUNTERS_SOURCE := $(R11_SRC)
COUNTERS_BUILD := $(R11)/counters
COUNTERS_LOG := $(COUNTERS_BUILD)/run.log
COUNTERS_BENCH := rmh_ref_model.sv rmh_pcs_source.sv rmh_pcs_sink.sv rmh_ahb_master.sv rmh_counter_tb.sv
COUNTERS_WHAT := RX_CRC and RX_LEN of 8 ports saturate at ffffffff, RX_GOOD, TX_SENT and STALLS wrap, a core reset clears them

check-counters: $(COUNTERS_COPY) $(TB_BUILD)/kit_cells.v
	@mkdir -p $(COUNTERS_BUILD)
	@{ printf '%s\n' $(TB_BUILD)/kit_cells.v $(TB_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	    $(TB_SRAM)/$(SRAM_NAME).v; \
	  awk '!seen[$$0]++' $(COUNTERS_SOURCE)/rtl/rmh_port_pair.f $(COUNTERS_SOURCE)/rtl/rmh_top.f \
	    | sed 's#^#$(COUNTERS_SOURCE)/#'; \
	  printf '$(COUNTERS_SOURCE)/tb/%s\n' $(COUNTERS_BENCH); } > $(COUNTERS_BUILD)/files.f
	@$(call check_simulate,$(COUNTERS_BUILD)/files.f,rmh_counter_tb,+period_ns=$(TB_PERIOD),$(COUNTERS_LOG)); \
	  status=$$?; \
	  grep -h '^ERROR' $(COUNTERS_LOG) | head -20; \
	  if [ $$status -eq 0 ] && grep -q '^COUNTERS PASS' $(COUNTERS_LOG) && ! grep -q '^COUNTERS FAIL' $(COUNTERS_LOG); then \
	    echo "PASS check-counters: $(COUNTERS_WHAT)"; \
	  else \
	    verdict=$$(grep -h '^COUNTERS' $(COUNTERS_LOG) | tail -1); \
	    echo "FAIL check-counters: $${verdict:-no verdict, exit $$status}, see $(COUNTERS_LOG)"; \
	    exit 1; \
	  fi

# CONTINUOUS INTEGRATION
# Sign-off's function checks at both levels of the 1.1 copy, and the counter
# bench. The
# configuration's corners name the kit update's extraction rules, so those
# are derived first.
CI_1_1_JOBS ?= 4

ci-1-1: source-1-1 eco-kit
	@mkdir -p $(CI_OUT)
	@fail=0; \
	( $(call signoff_only,rmh_top_1_1,--only $(FUNCTION_CHECKS) -j $(CI_1_1_JOBS),top_1_1_function) ) & top=$$!; \
	( $(call signoff_only,rmh_port_pair_1_1,--only $(FUNCTION_CHECKS) -j $(CI_1_1_JOBS),pair_1_1_function) ) & pair=$$!; \
	wait $$top || fail=1; wait $$pair || fail=1; \
	$(MAKE) --no-print-directory check-counters || fail=1; \
	echo "release 1.1 function checks and counter bench: $$([ $$fail -eq 0 ] && echo PASS || echo FAIL)"; \
	[ $$fail -eq 0 ]
