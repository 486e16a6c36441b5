# BOUNDARY WIRES
# Distance and routed wire between every bus pin of the partitions and the
# top's registers at the far end, read from the top's routed DEF.
BOUNDARY_DEF ?= $(BUILD)/rmh_top_2_0/final.def
BOUNDARY_PAIR_LEF ?= $(BUILD)/rmh_port_pair_2_0/views/rmh_port_pair.lef
BOUNDARY_OUT ?= $(BUILD)/checks_layout_2_0/boundary_wires.csv
BOUNDARY_KIT_LEFS = $(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef

# $(call boundary_run,def,partition lef,csv)
define boundary_run
mkdir -p $(dir $(3))
python3 $(ROOT)/checks/layout/boundary_wires.py --def $(1) \
  $(addprefix --lef ,$(BOUNDARY_KIT_LEFS) $(2)) --csv $(3)
endef

.PHONY: boundary-wires boundary-wires-1-2

boundary-wires:
	@$(call boundary_run,$(BOUNDARY_DEF),$(BOUNDARY_PAIR_LEF),$(BOUNDARY_OUT))

boundary-wires-1-2:
	@$(call boundary_run,$(BUILD)/rmh_top_1_2/final.def,$(BUILD)/rmh_port_pair_1_1/views/rmh_port_pair.lef,$(BUILD)/checks_layout_1_2/boundary_wires.csv)

# BOUNDARY SLACK
# The top's worst setup through each bus at the slow corner, from the flow's
# own extraction with the raised rules, on 2.0 and on 1.2
SLACK_LIBS = $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(1)/$(PAIR_TOP)_slow.lib

# $(call slack_run,results folder,partition views,label,log)
define slack_run
mkdir -p $(dir $(4))
BOUNDARY_LIBS="$(call SLACK_LIBS,$(2))" BOUNDARY_DB=$(1)/6_final.odb BOUNDARY_SDC=$(1)/6_final.sdc \
  BOUNDARY_SPEF=$(1)/6_final.spef BOUNDARY_LABEL="$(3)" $(PNR_RUN) $(ROOT)/checks/layout/boundary_slack.tcl > $(4) 2>&1; \
  status=$$?; grep "^BOUNDARY SLACK" $(4) || tail -5 $(4); exit $$status
endef

.PHONY: boundary-slack boundary-slack-1-2
boundary-slack:
	@$(call slack_run,$(T20_RESULTS),$(P20_VIEWS),2.0 top slow,$(BUILD)/checks_layout_2_0/boundary_slack.log)

boundary-slack-1-2:
	@$(call slack_run,$(R12_TOP_RESULTS),$(R11_PAIR_VIEWS),1.2 top slow,$(BUILD)/checks_layout_1_2/boundary_slack.log)
