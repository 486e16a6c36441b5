ECO_WORK := $(BUILD)/eco
ECO_KIT := $(FLOW_HOME)/platforms/ihp-sg13g2
ECO_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
ECO_SRAM_NAME := RM_IHPSG13_2P_512x32_c2_bm_bist

# KIT-UPDATE PREVIEW
# The kit update tried on a copy of the partition's placed database, read as
# DEF, at the slow corner with the functional constraints and ideal clocks.
ECO_PREVIEW_DEF ?= $(BUILD)/rmh_port_pair/results/ihp-sg13g2/rmh_port_pair/base/3_place.def
ECO_PREVIEW_OUT ?= $(ECO_WORK)/preview_pair
ECO_RC ?= $(ECO_KIT)/setRC.tcl

.PHONY: eco-preview
eco-preview:
	@mkdir -p $(ECO_PREVIEW_OUT)
	@cp $(ECO_PREVIEW_DEF) $(ECO_PREVIEW_OUT)/start.def
	@ECO_DEF=$(ECO_PREVIEW_OUT)/start.def ECO_OUT=$(ECO_PREVIEW_OUT) ECO_RC=$(ECO_RC) \
	  ECO_LEFS="$(ECO_KIT)/lef/sg13g2_tech.lef $(ECO_KIT)/lef/sg13g2_stdcell.lef $(ECO_SRAM)/lef/$(ECO_SRAM_NAME).lef" \
	  ECO_LIBS="$(ECO_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ECO_SRAM)/lib/$(ECO_SRAM_NAME)_slow_1p08V_125C.lib" \
	  ECO_SDC=$(ROOT)/constraints/rmh_port_pair_func.sdc \
	  timeout 1800 openroad -no_init -no_splash -threads 3 -exit $(ROOT)/eco/kit_update.tcl > $(ECO_PREVIEW_OUT)/kit_update.log 2>&1; \
	  status=$$?; grep -E '^(banned cells|set_|ECO|Kit)' $(ECO_PREVIEW_OUT)/kit_update.log; \
	  cat $(ECO_PREVIEW_OUT)/kit_update.rpt 2>/dev/null; exit $$status

# The rebuilt netlist against the RTL, as for the placed partition.
.PHONY: eco-preview-equiv
eco-preview-equiv:
	EQ_TOP=$(PAIR_TOP) EQ_FILELIST=$(PAIR_FILELIST) EQ_NETLIST=$(ECO_PREVIEW_OUT)/kit_update.v \
	  EQ_STAGES=$(PAIR_SYNTH)/stages EQ_LIBS="$(PAIR_SLOW_LIBS)" EQ_BLACKBOXES=$(SRAM_NAME) \
	  EQ_CLOCKS=clk_core EQ_CONSTANTS="scan_en=0" EQ_REMOVE_PORTS=scan_out \
	  EQ_PARAMETERS="$(subst $() ,=,$(PAIR_PARAMETERS))" EQ_WORK=$(ECO_PREVIEW_OUT)/equivalence \
	  EQ_THREADS=3 $(EQUIVALENCE)
