MODEL_DIR := $(ROOT)/model
MODEL_BUILD := $(BUILD)/model
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT := 300
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_FLAGS_rmh_messages := --deadlock-detection stuck
MODEL_FLAGS_rmh_pipeline := --deadlock-detection off

# Generate, compile and run one model. A run passes only when the verifier
# exits 0 and prints its clean result, so a time-out or crash fails.
define model_run
	@mkdir -p $(MODEL_BUILD)
	@command -v rumur >/dev/null || { echo "model: rumur is not installed (Debian package rumur)"; exit 1; }
	rumur $(MODEL_FLAGS_$(3)) --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$(1).c $(2)
	$(CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@status=0; /usr/bin/time -f "$(1): %e s wall, %M kB" timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$?; \
	grep -v "states explored in\|liveness constraints proved" $(MODEL_BUILD)/$(1).log | tail -25; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$(1).log; then \
	  echo "model: $(1) FAILED (exit $$status), see $(MODEL_BUILD)/$(1).log"; exit 1; fi
endef

# Inject one fault into a copy and expect a counterexample
define model_fault
	@mkdir -p $(MODEL_BUILD)
	@command -v rumur >/dev/null || { echo "model: rumur is not installed (Debian package rumur)"; exit 1; }
	sed -e '$(3)' $(2) > $(MODEL_BUILD)/$(1).m
	@if cmp -s $(2) $(MODEL_BUILD)/$(1).m; then echo "model: fault $(1) was not injected"; exit 1; fi
	rumur $(MODEL_FLAGS_$(4)) --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@status=0; timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$?; \
	grep -v "states explored in\|liveness constraints proved" $(MODEL_BUILD)/$(1).log | grep -A3 "^Status" ; \
	if [ $$status -eq 124 ] || ! grep -q "error" $(MODEL_BUILD)/$(1).log || grep -q "No error found" $(MODEL_BUILD)/$(1).log; then \
	  echo "model: fault $(1) was NOT detected, see $(MODEL_BUILD)/$(1).log"; exit 1; fi; \
	echo "model: fault $(1) detected"
endef

.PHONY: model model-messages model-pipeline model-faults

model: model-messages model-pipeline

model-messages:
	$(call model_run,messages,$(MODEL_DIR)/rmh_messages.m,rmh_messages)

model-pipeline:
	$(call model_run,pipeline,$(MODEL_DIR)/rmh_pipeline.m,rmh_pipeline)

model-faults:
	$(call model_fault,fault_messages_credit,$(MODEL_DIR)/rmh_messages.m,s/credit\[q\] - (w.len + 3)/credit[q] - w.len/,rmh_messages)
	$(call model_fault,fault_pipeline_credit,$(MODEL_DIR)/rmh_pipeline.m,s/credit\[q\] - (lower_len + 3)/credit[q] - lower_len/,rmh_pipeline)
	$(call model_fault,fault_pipeline_early_head,$(MODEL_DIR)/rmh_pipeline.m,s/hd_pos\[q\] < lengths\[q\]\[popped\[q\]\] + 1 then/hd_pos[q] < lengths[q][popped[q]] then/,rmh_pipeline)
