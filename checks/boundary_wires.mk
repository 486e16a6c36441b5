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
