# POPPY RUNS
POPPY_SEEDS := 1 2 3
POPPY_OPTIONS := -DFUNCTIONAL --timescale 1ns/1ps --top rmh_tb --threads 1

# Four states from X for every run, and random two-state starts for those with resets
.PHONY: sim-four-state sim-four-state-quick
sim-four-state: $(TB_BUILD)/sim_files.f
	@mkdir -p $(TB_BUILD)/poppy
	@command -v poppy > /dev/null || { echo "FAIL poppy not found"; exit 1; }
	@python3 -c 'import json; [print(r) for r in json.load(open("design.json"))["bench"]["plusargs"]]' \
	  > $(TB_BUILD)/poppy/list.txt
	@pass=0; fail=0; \
	while read -r run; do \
	  name=$$(echo "$$run" | tr -d '+' | tr ' ' ','); \
	  starts="x"; \
	  case "$$run" in *test=reset_*|*test=directed*) starts="x $(POPPY_SEEDS)";; esac; \
	  for start in $$starts; do \
	    if [ "$$start" = x ]; then extra="--seed 1"; else extra="--seed $$start --two-state=random:$$start --two-state-module rmh_top"; fi; \
	    log=$(TB_BUILD)/poppy/$$name,start=$$start.log; \
	    poppy sim -f $(TB_BUILD)/sim_files.f $(POPPY_OPTIONS) $$extra $$run \
	      +period_ns=$(TB_PERIOD) < /dev/null > $$log 2>&1; \
	    status=$$?; \
	    verdict=$$(grep -e 'BENCH PASS' -e 'BENCH FAIL' $$log | tail -1); \
	    if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	      pass=$$((pass + 1)); echo "PASS $$name start=$$start"; \
	    else \
	      fail=$$((fail + 1)); echo "FAIL $$name start=$$start: exit $$status, $$(grep -m1 -e ERROR -e rror $$log)"; \
	    fi; \
	  done; \
	done < $(TB_BUILD)/poppy/list.txt; \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]

sim-four-state-quick: $(TB_BUILD)/sim_files.f
	poppy sim -f $(TB_BUILD)/sim_files.f $(POPPY_OPTIONS) --seed 1 $(RUN) +period_ns=$(TB_PERIOD)
