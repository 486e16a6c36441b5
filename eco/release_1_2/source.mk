# RELEASE 1.2 SOURCES
# Release 1.1's copy with these patches applied after 1.1's: byte and
# halfword reads of the registers, and the bench that checks them.
R12 := $(BUILD)/release_1_2
R12_SRC := $(R12)/src
R12_PATCHES := $(R11_PATCHES) $(ROOT)/eco/release_1_2/narrow_reads.patch
R12_PATCHES += $(ROOT)/eco/release_1_2/narrow_reads_bench.patch

.PHONY: source-1-2 r12-stale
source-1-2: $(R12_SRC)/applied.txt

# Made again whenever a patch's text differs from the one applied, as for 1.1
R12_DIGEST = cd $(ROOT) && sha1sum $(patsubst $(ROOT)/%,%,$(R12_PATCHES))
R12_STALE := $(shell [ "$$($(R12_DIGEST) 2>&1)" = "$$(cat $(R12_SRC)/applied.txt 2>/dev/null)" ] || echo stale)

r12-stale:

$(R12_SRC)/applied.txt: $(R12_PATCHES) $(wildcard $(ROOT)/rtl/*) $(wildcard $(ROOT)/tb/*) $(if $(R12_STALE),r12-stale)
	rm -rf $(R12_SRC)
	mkdir -p $(R12_SRC)
	cp -r $(ROOT)/rtl $(ROOT)/tb $(R12_SRC)/
	for patch in $(R12_PATCHES); do \
	  patch -s -p1 -d $(R12_SRC) < $$patch || { echo "FAIL $$patch does not apply"; exit 1; }; \
	done
	$(R12_DIGEST) > $@

# OWN TESTS ON THE 1.2 COPY
.PHONY: check-counters-1-2 gate-idle-1-2
check-counters-1-2: source-1-2
	@$(MAKE) --no-print-directory check-counters COUNTERS_COPY=source-1-2 COUNTERS_SOURCE=$(R12_SRC) \
	  COUNTERS_BUILD=$(R12)/counters

gate-idle-1-2: source-1-2
	@$(MAKE) --no-print-directory gate-idle GATE_IDLE_SOURCE=$(R12_SRC) GATE_IDLE_BUILD=$(TB_BUILD)/gate_idle_1_2

# CONTINUOUS INTEGRATION
# Sign-off's function checks on the 1.2 top and the counter bench on the 1.2
# copy. The partition is release 1.1's, which ci-1-1 checks. The
# configuration's corners name the kit update's extraction rules, so those
# are derived first.
CI_1_2_JOBS ?= 4

.PHONY: ci-1-2
ci-1-2: source-1-2 eco-kit
	@mkdir -p $(CI_OUT)
	@fail=0; \
	( $(call signoff_only,rmh_top_1_2,--only $(FUNCTION_CHECKS) -j $(CI_1_2_JOBS),top_1_2_function) ) || fail=1; \
	$(MAKE) --no-print-directory check-counters-1-2 || fail=1; \
	echo "release 1.2 function checks and counter bench: $$([ $$fail -eq 0 ] && echo PASS || echo FAIL)"; \
	[ $$fail -eq 0 ]
