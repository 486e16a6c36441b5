TOP_BUILD    := $(BUILD)/rmh_top
TOP_SCRIPTS  := $(ROOT)/flow/rmh_top
TOP_THREADS  ?= 4
TOP_RTL_LIST ?= $(ROOT)/rtl/rmh_port_pair.f $(ROOT)/rtl/rmh_top.f
TOP_RTL       = $(addprefix $(ROOT)/,$(shell sed -e 's|//.*||' $(TOP_RTL_LIST) 2>/dev/null))
TOP_SDC      ?= $(ROOT)/constraints/rmh_top_func.sdc
TOP_NETLIST  := $(TOP_BUILD)/synth.v
TOP_RESULTS  := $(TOP_BUILD)/results/ihp-sg13g2/rmh_top/base
TOP_PICTURE  ?= $(ROOT)/runs/rmh_top_place.png

TOP_PAIR_VIEWS ?= $(BUILD)/rmh_port_pair/views
TOP_PAIR_DB ?= $(BUILD)/rmh_port_pair/results/ihp-sg13g2/rmh_port_pair/base/3_place.odb
TOP_PAIR_SDC ?= $(ROOT)/constraints/rmh_port_pair_func.sdc
TOP_PAIR_PROPAGATED ?= 0

TOP_KIT      := $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_SRAM_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
TOP_VIEW_LIBS_slow := $(TOP_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(TOP_SRAM_LIBS)/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
TOP_VIEW_LIBS_typ  := $(TOP_KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(TOP_SRAM_LIBS)/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
TOP_VIEW_LIBS_fast := $(TOP_KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(TOP_SRAM_LIBS)/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib

TOP_FLOW = cd $(TOP_BUILD) && $(ORFS) DESIGN_CONFIG=$(TOP_SCRIPTS)/config.mk WORK_HOME=$(TOP_BUILD) \
	FLOW_COMMON=$(ROOT)/flow/common RMH_TOP_NETLIST=$(TOP_NETLIST) RMH_TOP_SDC=$(TOP_SDC) PAIR_VIEWS=$(TOP_PAIR_VIEWS) \
	-o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: views-pair synth-top floorplan-top place-top picture-top

views-pair synth-top floorplan-top place-top $(TOP_NETLIST): THREADS = $(TOP_THREADS)

# PARTITION VIEWS
# One session a corner, from a copy of the constraints without the port
# driving cell, which would otherwise be counted into every arc.
views-pair:
	mkdir -p $(TOP_PAIR_VIEWS)/sdc
	cp $(TOP_PAIR_DB) $(TOP_PAIR_VIEWS)/source.odb
	sha1sum $(TOP_PAIR_DB) > $(TOP_PAIR_VIEWS)/source.sha1
	for file in $(dir $(TOP_PAIR_SDC))*.sdc; do \
	  grep -v 'set_driving_cell' $$file > $(TOP_PAIR_VIEWS)/sdc/$$(basename $$file); \
	done
	for corner in slow typ fast; do \
	  libs="$(TOP_VIEW_LIBS_slow)"; \
	  [ $$corner = typ ] && libs="$(TOP_VIEW_LIBS_typ)"; \
	  [ $$corner = fast ] && libs="$(TOP_VIEW_LIBS_fast)"; \
	  VIEW_CORNER=$$corner VIEW_LIBS="$$libs" VIEW_DIR=$(TOP_PAIR_VIEWS) VIEW_DB=$(TOP_PAIR_VIEWS)/source.odb \
	  VIEW_SDC=$(TOP_PAIR_VIEWS)/sdc/$(notdir $(TOP_PAIR_SDC)) VIEW_PROPAGATED=$(TOP_PAIR_PROPAGATED) \
	  PLATFORM_DIR=$(TOP_KIT) \
	  $(PNR_RUN) $(ROOT)/flow/rmh_port_pair/views.tcl > $(TOP_PAIR_VIEWS)/views_$$corner.log 2>&1 \
	  || { tail -20 $(TOP_PAIR_VIEWS)/views_$$corner.log; exit 1; }; \
	done
	grep -c 'pin("' $(TOP_PAIR_VIEWS)/rmh_port_pair_slow.lib

# SYNTHESIS
# The partition is a hard macro, taken from its abstract and slow view. Its
# sources stay in the list, and the Liberty cell takes the place of its module.
TOP_SYNTH_LIBS = $(TOP_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(TOP_PAIR_VIEWS)/rmh_port_pair_slow.lib
TOP_SYNTH_LEFS = $(TOP_KIT)/lef/sg13g2_tech.lef $(TOP_KIT)/lef/sg13g2_stdcell.lef $(TOP_PAIR_VIEWS)/rmh_port_pair.lef

synth-top: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_RTL_LIST) $(TOP_RTL) $(TOP_SDC) $(TOP_PAIR_VIEWS)/rmh_port_pair_slow.lib $(TOP_PAIR_VIEWS)/rmh_port_pair.lef
	mkdir -p $(TOP_BUILD)/synth
	rm -rf $(TOP_BUILD)/synth/stages
	cat $(TOP_RTL_LIST) > $(TOP_BUILD)/synth/rmh_top.f
	$(call synthesize,rmh_top,$(TOP_BUILD)/synth/rmh_top.f,$(TOP_SDC),$@,$(TOP_BUILD)/synth/stages,$(TOP_SYNTH_LIBS),$(TOP_SYNTH_LEFS),rmh_port_pair,) \
	  > $(TOP_BUILD)/synth/synth.log 2>&1 || { tail -20 $(TOP_BUILD)/synth/synth.log; exit 1; }
	grep -E ' cells$$| rmh_port_pair$$' $(TOP_BUILD)/synth_cells.rpt

# FLOORPLAN AND PLACEMENT
# The flow takes the netlist as its synthesis result, so its own synthesis
# step is skipped. The SDC sources its neighbours, which go along with it.
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST) $(wildcard $(dir $(TOP_SDC))*.sdc)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $@
	cp $(dir $(TOP_SDC))*.sdc $(TOP_RESULTS)/
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc

floorplan-top: $(TOP_RESULTS)/1_2_yosys.v
	rm -f $(TOP_RESULTS)/1_synth.* $(TOP_RESULTS)/2_* $(TOP_RESULTS)/3_*
	$(TOP_FLOW) floorplan

place-top: floorplan-top
	rm -f $(TOP_RESULTS)/3_*
	$(TOP_FLOW) place
	head -4 $(TOP_BUILD)/reports/ihp-sg13g2/rmh_top/base/3_place_timing.rpt

picture-top:
	QT_QPA_PLATFORM=offscreen TOP_DEF=$(TOP_RESULTS)/3_place.def TOP_PICTURE=$(TOP_PICTURE) \
	  PLATFORM_DIR=$(TOP_KIT) PAIR_VIEWS=$(TOP_PAIR_VIEWS) \
	  openroad -exit -no_splash $(TOP_SCRIPTS)/picture.tcl
