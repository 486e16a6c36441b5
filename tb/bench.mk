# TESTBENCH
TB_BUILD := $(BUILD)/tb
TB_RTL := $(shell awk '!seen[$$0]++' rtl/rmh_port_pair.f rtl/rmh_top.f)
TB_FILES := tb/rmh_ref_model.sv tb/rmh_pcs_source.sv tb/rmh_pcs_sink.sv tb/rmh_ahb_master.sv tb/rmh_tb.sv
TB_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TB_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
TB_PERIOD := 8.47
RUN ?= +test=workload

# The kit's clock gate cell, taken at build time without its timing checks,
# whose delayed copies of the inputs nothing drives in a simulation without them.
$(TB_BUILD)/kit_cells.v: $(TB_CELLS)/sg13g2_stdcell.v $(TB_CELLS)/sg13g2_udp.v
	mkdir -p $(TB_BUILD)
	awk '/^primitive ihp_latch /,/^endprimitive/' $(TB_CELLS)/sg13g2_udp.v > $@
	awk '/^module sg13g2_slgcp_1 /,/^endmodule/' $(TB_CELLS)/sg13g2_stdcell.v \
	  | sed -e '/specify/,/endspecify/d' -e 's/delayed_//g' >> $@

$(TB_BUILD)/sim_files.f: $(TB_BUILD)/kit_cells.v rtl/rmh_port_pair.f rtl/rmh_top.f
	printf '%s\n' $(TB_BUILD)/kit_cells.v $(TB_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	  $(TB_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(TB_RTL) $(TB_FILES) > $@

$(TB_BUILD)/obj/Vrmh_tb: $(TB_BUILD)/sim_files.f $(TB_RTL) $(TB_FILES)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  -DFUNCTIONAL --top-module rmh_tb -Mdir $(TB_BUILD)/obj -j 3 \
	  -f $(TB_BUILD)/sim_files.f > $(TB_BUILD)/verilate.log 2>&1 \
	  || { tail -20 $(TB_BUILD)/verilate.log; exit 1; }

# RUNS
# Every entry of design.json's plusargs, as sign-off runs them.
.PHONY: bench bench-quick
bench: $(TB_BUILD)/obj/Vrmh_tb
	@mkdir -p $(TB_BUILD)/runs
	@python3 -c 'import json; [print(r) for r in json.load(open("design.json"))["bench"]["plusargs"]]' \
	  > $(TB_BUILD)/runs/list.txt
	@pass=0; fail=0; \
	while read -r run; do \
	  name=$$(echo "$$run" | tr -d '+' | tr ' ' ','); \
	  $(TB_BUILD)/obj/Vrmh_tb $$run +period_ns=$(TB_PERIOD) > $(TB_BUILD)/runs/$$name.log 2>&1; \
	  verdict=$$(grep -v '^- ' $(TB_BUILD)/runs/$$name.log | tail -1); \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $(TB_BUILD)/runs/$$name.log; then \
	    pass=$$((pass + 1)); echo "PASS $$name"; \
	  else \
	    fail=$$((fail + 1)); echo "FAIL $$name: $$verdict"; \
	  fi; \
	done < $(TB_BUILD)/runs/list.txt; \
	grep -h '^FIGURE' $(TB_BUILD)/runs/*.log; \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]

bench-quick: $(TB_BUILD)/obj/Vrmh_tb
	$(TB_BUILD)/obj/Vrmh_tb $(RUN) +period_ns=$(TB_PERIOD)

include tools/sim/sim.mk
