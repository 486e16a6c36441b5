# IDLE GATE BENCH
# The top's extra bench rmh_gate_idle_tb as an own test, on the RTL as written,
# with the kit's gate cell and SRAM models of the main bench. It counts the
# edges that each clock gate passes in an idle window, which no port shows, and
# runs every plusargs entry that the top's sign-off configuration gives it.
# Included after tb/bench.mk, whose variables and cell file it takes.
# GATE_IDLE_SOURCE is the folder that holds rtl/ and tb/: the project's own,
# or release 1.1's patched copy.
GATE_IDLE_SOURCE ?= $(ROOT)
GATE_IDLE_BUILD ?= $(TB_BUILD)/gate_idle
GATE_IDLE_RTL = $(addprefix $(GATE_IDLE_SOURCE)/,$(TB_RTL))
GATE_IDLE_FILES = $(addprefix $(GATE_IDLE_SOURCE)/,tb/rmh_ref_model.sv tb/rmh_ahb_master.sv tb/rmh_gate_idle_tb.sv)
GATE_IDLE_SAYS := GATE IDLE FAIL

$(GATE_IDLE_BUILD)/sim_files.f: $(TB_BUILD)/kit_cells.v $(GATE_IDLE_SOURCE)/rtl/rmh_port_pair.f $(GATE_IDLE_SOURCE)/rtl/rmh_top.f
	mkdir -p $(GATE_IDLE_BUILD)
	printf '%s\n' $(TB_BUILD)/kit_cells.v $(TB_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	  $(TB_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(GATE_IDLE_RTL) $(GATE_IDLE_FILES) > $@

$(GATE_IDLE_BUILD)/obj/Vrmh_gate_idle_tb: $(GATE_IDLE_BUILD)/sim_files.f $(GATE_IDLE_RTL) $(GATE_IDLE_FILES)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  -DFUNCTIONAL --top-module rmh_gate_idle_tb -Mdir $(GATE_IDLE_BUILD)/obj -j 3 \
	  -f $(GATE_IDLE_BUILD)/sim_files.f > $(GATE_IDLE_BUILD)/verilate.log 2>&1 \
	  || { tail -20 $(GATE_IDLE_BUILD)/verilate.log; echo "FAIL idle gate bench not built"; exit 1; }

# A run passes as sign-off's bench check passes one. A failed run ends the
# target with the fixed line GATE_IDLE_SAYS, which the planted fault of the
# held-open sequencer gate waits for. No echoed command holds that text, and a
# bench that does not build does not print it, because a crash is no catch.
.PHONY: gate-idle gate-idle-1-1
gate-idle-1-1: source-1-1
	@$(MAKE) --no-print-directory gate-idle GATE_IDLE_SOURCE=$(R11_SRC) GATE_IDLE_BUILD=$(TB_BUILD)/gate_idle_1_1

gate-idle: $(GATE_IDLE_BUILD)/obj/Vrmh_gate_idle_tb
	@python3 -c 'import tomllib; [print(p) for b in tomllib.load(open("signoff/rmh_top.toml", "rb"))["extra_bench"] if b["top"] == "rmh_gate_idle_tb" for p in b["plusargs"]]' \
	  > $(GATE_IDLE_BUILD)/list.txt
	@pass=0; fail=0; \
	while read -r run; do \
	  name=$$(echo "$$run" | tr -d '+' | tr ' ' ','); \
	  log=$(GATE_IDLE_BUILD)/$$name.log; \
	  $(GATE_IDLE_BUILD)/obj/Vrmh_gate_idle_tb $$run +period_ns=$(TB_PERIOD) < /dev/null > $$log 2>&1; \
	  verdict=$$(grep -v '^- ' $$log | tail -1); \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
	    pass=$$((pass + 1)); echo "PASS $$name"; \
	  else \
	    fail=$$((fail + 1)); echo "FAIL $$name: $$(grep -m1 -e ERROR -e '%Error' $$log)"; \
	  fi; \
	  grep '^GATE' $$log | sed "s/^/  $$name /"; \
	done < $(GATE_IDLE_BUILD)/list.txt; \
	echo "$$pass passed, $$fail failed"; \
	if [ $$pass -eq 0 ] || [ $$fail -ne 0 ]; then echo "$(GATE_IDLE_SAYS)"; exit 1; fi
