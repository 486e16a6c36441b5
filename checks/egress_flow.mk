# EGRESS FLOW
# Every run of the bench, as a release's design file lists them, with a
# monitor at rmh_top's tx pins (checks/egress_flow_tb.sv): from the cycle in
# which a packet's header is shown on txN to the edge that takes its CRC
# word, txN_valid stays high (the specification, section "Egress framer").
# Sign-off's bench judges the words and their order, and its goal the
# sustained rate; neither sees a gap inside a packet that leaves the order
# and, away from full load, the rate as they were. Included after
# tb/bench.mk, checks/checks.mk and the release sources, whose variables
# it takes.
# EGRESS_FLOW_SOURCE is the folder that holds rtl/ and tb/: release 1.2's
# copy by default, 1.1's copy or the project's own (release 1.0).
EGRESS_FLOW_SOURCE ?= $(R12_SRC)
EGRESS_FLOW_COPY ?= $(if $(filter $(R12_SRC),$(EGRESS_FLOW_SOURCE)),source-1-2,$(if $(filter $(R11_SRC),$(EGRESS_FLOW_SOURCE)),source-1-1))
EGRESS_FLOW_DESIGN ?= designs/rmh_top_3_0.json
EGRESS_FLOW_PERIOD ?= 7.69
EGRESS_FLOW_OUT ?= $(BUILD)/checks_sim/egress_flow
EGRESS_FLOW_SECONDS ?= 120

# $(call egress_flow_files,source folder)
egress_flow_files = $(TB_BUILD)/kit_cells.v $(CHECK_SRAMS) $(addprefix $(1)/,$(TB_RTL) $(TB_FILES)) \
  $(ROOT)/checks/egress_flow_tb.sv

# $(call egress_flow_runs,source folder,output folder): every run of the
# design file, one log a run, and a line a run that fails. Sets total and
# failed. A run passes only on exit 0 with the bench's pass line, no bench
# failure and the monitor's pass line.
define egress_flow_runs
for file in $(call egress_flow_files,$(1)) $(ROOT)/$(EGRESS_FLOW_DESIGN); do \
  [ -f $$file ] || { echo "EGRESS FLOW FAIL: $$file is missing"; exit 1; }; \
done; \
rm -rf $(2) && mkdir -p $(2) \
  && printf '%s\n' $(call egress_flow_files,$(1)) > $(2)/files.f \
  && python3 -c 'import json, sys; [print(r) for r in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' \
    $(ROOT)/$(EGRESS_FLOW_DESIGN) > $(2)/runs.txt \
  || { echo "EGRESS FLOW FAIL: no run list from $(EGRESS_FLOW_DESIGN)"; exit 1; }; \
total=0; failed=0; \
while read -r run; do \
  total=$$((total + 1)); \
  name=$$(echo "$$run" | tr -d '+' | tr ' ' ','); \
  log=$(2)/$$name.log; \
  timeout $(EGRESS_FLOW_SECONDS) $(call check_simulate,$(2)/files.f,egress_flow_tb,$$run +period_ns=$(EGRESS_FLOW_PERIOD),$$log); \
  status=$$?; \
  verdict=$$(grep -E '^EGRESS FLOW (PASS|FAIL)' $$log | tail -1); \
  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log \
    && [ "$${verdict%%:*}" = "EGRESS FLOW PASS" ]; then :; \
  else \
    failed=$$((failed + 1)); \
    echo "run $$name: exit $$status, $${verdict:-no verdict}, $$(grep -m1 -e '^BENCH' -e '^ERROR' $$log || echo no bench verdict)"; \
  fi; \
done < $(2)/runs.txt; \
[ $$total -gt 0 ] || { echo "EGRESS FLOW FAIL: $(EGRESS_FLOW_DESIGN) lists no run"; exit 1; }
endef

.PHONY: check-egress-flow check-egress-flow-releases check-egress-flow-cases

check-egress-flow: $(TB_BUILD)/kit_cells.v $(EGRESS_FLOW_COPY)
	@$(call egress_flow_runs,$(EGRESS_FLOW_SOURCE),$(EGRESS_FLOW_OUT)); \
	if [ $$failed -gt 0 ]; then \
	  echo "EGRESS FLOW FAIL: $$failed of $$total runs ($(EGRESS_FLOW_SOURCE), $(EGRESS_FLOW_PERIOD) ns)"; exit 1; \
	fi; \
	echo "EGRESS FLOW PASS: $$total of $$total runs of $(EGRESS_FLOW_DESIGN), no gap inside a packet" \
	  "($(EGRESS_FLOW_SOURCE), $(EGRESS_FLOW_PERIOD) ns)"

# Each release's RTL with its own runs and core period: 1.0 from rtl/ and
# tb/, 1.1 and 1.2 from their copies, whose runs releases 2.0 to 3.0 keep.
EGRESS_FLOW_RELEASES := 1.0,$(ROOT),,design.json,8.47 \
  1.1,$(R11_SRC),source-1-1,designs/rmh_top_1_1.json,8.47 \
  1.2-and-2.0,$(R12_SRC),source-1-2,designs/rmh_top_1_2.json,8.47 \
  2.1-to-3.0,$(R12_SRC),source-1-2,designs/rmh_top_3_0.json,7.69

check-egress-flow-releases:
	@fail=0; for entry in $(EGRESS_FLOW_RELEASES); do \
	  IFS=, read -r label source copy design period <<< "$$entry"; \
	  $(MAKE) --no-print-directory check-egress-flow EGRESS_FLOW_SOURCE=$$source EGRESS_FLOW_COPY=$$copy \
	    EGRESS_FLOW_DESIGN=$$design EGRESS_FLOW_PERIOD=$$period EGRESS_FLOW_OUT=$(BUILD)/checks_sim/egress_flow_$$label \
	    | sed "s/^/$$label: /"; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || fail=1; \
	done; [ $$fail -eq 0 ]

# BAD INPUT
# read_ahead_short: the egress queue keeps two more buffer places free than
# the words in flight need, so it reads at most two words in three cycles
# and leaves a gap inside every packet, while the bench's words, order and
# counters stay right. It is caught when every run fails on gaps.
EGRESS_FLOW_CASE := tests/cases/egress_read_ahead_short.patch
EGRESS_FLOW_CASES := $(EGRESS_FLOW_OUT)/cases

check-egress-flow-cases: $(TB_BUILD)/kit_cells.v $(EGRESS_FLOW_COPY)
	@rm -rf $(EGRESS_FLOW_CASES)/source && mkdir -p $(EGRESS_FLOW_CASES)/source \
	  && cp -r $(EGRESS_FLOW_SOURCE)/rtl $(EGRESS_FLOW_SOURCE)/tb $(EGRESS_FLOW_CASES)/source/ \
	  && patch -s -d $(EGRESS_FLOW_CASES)/source -p1 < $(ROOT)/$(EGRESS_FLOW_CASE) \
	  || { echo "MISSED read_ahead_short: $(EGRESS_FLOW_CASE) does not apply"; exit 1; }
	@( $(call egress_flow_runs,$(EGRESS_FLOW_CASES)/source,$(EGRESS_FLOW_CASES)/runs) ) > $(EGRESS_FLOW_CASES)/runs.log; \
	status=$$?; \
	total=$$(wc -l < $(EGRESS_FLOW_CASES)/runs/runs.txt); \
	gaps=$$(grep -c 'EGRESS FLOW FAIL: [0-9]* gaps inside' $(EGRESS_FLOW_CASES)/runs.log); \
	bench=$$(grep -c 'BENCH PASS' $(EGRESS_FLOW_CASES)/runs/*.log | awk -F: '{n += $$2} END {print n}'); \
	if [ $$status -eq 0 ] && [ $$total -gt 0 ] && [ $$gaps -eq $$total ] && [ $$(grep -c '^run ' $(EGRESS_FLOW_CASES)/runs.log) -eq $$total ]; then \
	  echo "caught read_ahead_short: $$total of $$total runs fail on gaps ($$bench of them pass the bench)," \
	    "first $$(grep -m1 '^run ' $(EGRESS_FLOW_CASES)/runs.log)"; \
	else \
	  echo "MISSED read_ahead_short: $$gaps of $$total runs fail on gaps"; cat $(EGRESS_FLOW_CASES)/runs.log; exit 1; \
	fi
