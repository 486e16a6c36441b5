# RESET FROM RANDOM STARTS
# The main bench's reset_core run from the fixed Verilator starts 1 to 300,
# in which the released partition's closed unit gates keep a random start
# through a core reset (gate_held_open_01). Included after tb/bench.mk and the
# release sources, whose variables it takes.
# RESET_STARTS_SOURCE is the folder that holds rtl/ and tb/: release 1.2's
# copy by default, 1.1's copy or the project's own.
RESET_STARTS_SOURCE ?= $(R12_SRC)
RESET_STARTS_BUILD ?= $(BUILD)/reset_starts
RESET_STARTS_JOBS ?= 4
RESET_STARTS_RUN := +test=reset_core +seed=8 +verilator+rand+reset+2
RESET_STARTS_FIRST := 1
RESET_STARTS_LAST := 300
RESET_STARTS_SECONDS := 300
RESET_STARTS_RTL = $(addprefix $(RESET_STARTS_SOURCE)/,$(TB_RTL))
RESET_STARTS_FILES = $(addprefix $(RESET_STARTS_SOURCE)/,$(TB_FILES))
RESET_STARTS_COPY = $(if $(filter $(R12_SRC),$(RESET_STARTS_SOURCE)),source-1-2,$(if $(filter $(R11_SRC),$(RESET_STARTS_SOURCE)),source-1-1))

# The file list is written again only when it changes. Another source folder
# then rebuilds the bench even where its files are older than the last build.
.PHONY: reset-starts-list
reset-starts-list:

$(RESET_STARTS_BUILD)/sim_files.f: $(TB_BUILD)/kit_cells.v reset-starts-list
	@mkdir -p $(RESET_STARTS_BUILD)
	@printf '%s\n' $(TB_BUILD)/kit_cells.v $(TB_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	  $(TB_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(RESET_STARTS_RTL) $(RESET_STARTS_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The model's main source file is 19 MB, which the compiler took 20 to 35
# minutes to optimize on a loaded machine. Unoptimized it builds in about 3
# minutes, and a start then runs in about 2 s, so the model is built so.
$(RESET_STARTS_BUILD)/obj/Vrmh_tb: $(RESET_STARTS_BUILD)/sim_files.f $(RESET_STARTS_RTL) $(RESET_STARTS_FILES)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  -DFUNCTIONAL --top-module rmh_tb -Mdir $(RESET_STARTS_BUILD)/obj -j 3 -MAKEFLAGS OPT_FAST=-O0 \
	  -f $(RESET_STARTS_BUILD)/sim_files.f > $(RESET_STARTS_BUILD)/verilate.log 2>&1 \
	  || { tail -20 $(RESET_STARTS_BUILD)/verilate.log; echo "main bench not built from $(RESET_STARTS_SOURCE)"; exit 1; }

# A start passes as make bench passes a run, and only if the bench exits 0
# within its time. The verdict line is put together in the shell, so that no
# echoed command and no build failure prints the failing text that the
# planted fault waits for.
.PHONY: check-reset-starts
check-reset-starts: $(RESET_STARTS_COPY)
	@$(MAKE) --no-print-directory $(RESET_STARTS_BUILD)/obj/Vrmh_tb
	@rm -rf $(RESET_STARTS_BUILD)/runs
	@mkdir -p $(RESET_STARTS_BUILD)/runs
	@seq $(RESET_STARTS_FIRST) $(RESET_STARTS_LAST) | xargs -P $(RESET_STARTS_JOBS) -I START sh -c \
	  'timeout $(RESET_STARTS_SECONDS) $(RESET_STARTS_BUILD)/obj/Vrmh_tb $(RESET_STARTS_RUN) +verilator+seed+START \
	     +period_ns=$(TB_PERIOD) < /dev/null > $(RESET_STARTS_BUILD)/runs/START.log 2>&1; \
	   echo $$? > $(RESET_STARTS_BUILD)/runs/START.status'
	@total=0; failed=""; \
	for start in $$(seq $(RESET_STARTS_FIRST) $(RESET_STARTS_LAST)); do \
	  total=$$((total + 1)); \
	  log=$(RESET_STARTS_BUILD)/runs/$$start.log; \
	  status=$$(cat $(RESET_STARTS_BUILD)/runs/$$start.status 2>/dev/null); \
	  verdict=$$(grep -v '^- ' $$log 2>/dev/null | tail -1); \
	  if [ "$$status" != 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
	    failed="$$failed $$start"; \
	    echo "start $$start: exit $${status:-none}, $$(grep -m1 -e '^ERROR' -e '%Error' $$log || echo "$${verdict:-no verdict}")"; \
	  fi; \
	done; \
	count=$$(echo $$failed | wc -w); \
	if [ $$count -eq 0 ]; then \
	  echo "RESET STARTS PASS: $$total of $$total random starts"; \
	else \
	  outcome=FAIL; \
	  echo "RESET STARTS $$outcome: $$count of $$total random starts fail ($${failed# })"; \
	  exit 1; \
	fi
