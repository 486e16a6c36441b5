# RELEASE 1.2 TOP
R12_TOP_WORK := $(BUILD)/rmh_top_1_2
R12_TOP_NETLIST := $(R12_TOP_WORK)/synth.v
R12_DIR := $(ROOT)/eco/release_1_2

.PHONY: synth-top-1-2

# SYNTHESIS
# As 1.1's, on the 1.2 copy
synth-top-1-2: $(R12_TOP_NETLIST)

$(R12_TOP_WORK)/synth/rmh_top.f: $(R12_SRC)/applied.txt
	mkdir -p $(@D)
	sed -e 's|//.*||' -e '/^ *$$/d' -e 's|^|$(R12_SRC)/|' $(R12_SRC)/rtl/rmh_port_pair.f $(R12_SRC)/rtl/rmh_top.f > $@

$(R12_TOP_NETLIST): THREADS = $(TOP_THREADS)
$(R12_TOP_NETLIST): $(R12_TOP_WORK)/synth/rmh_top.f $(TOP_SDC) $(TOP_PAIR_LEF) $(ROOT)/tools/synth.tcl $(ECO_KIT)/dont_use.txt
	rm -rf $(R12_TOP_WORK)/synth/stages
	$(call synthesize,rmh_top,$<,$(TOP_SDC),$@,$(R12_TOP_WORK)/synth/stages,$(TOP_SYNTH_LIBS),$(TOP_SYNTH_LEFS),rmh_port_pair,,$$(cat $(ECO_KIT)/dont_use.txt)) \
	  > $(R12_TOP_WORK)/synth/synth.log 2>&1 || { tail -20 $(R12_TOP_WORK)/synth/synth.log; exit 1; }
	grep -E ' cells$$| rmh_port_pair$$' $(R12_TOP_WORK)/synth_cells.rpt

# NETLIST CHANGE
# The one net of 1.1's routed top whose new function makes every point equal
# to the 1.2 synthesis, that function over nets that the layout has, mapped
# onto the spare cells' kinds alone, and the spare group that builds it.
R11_TOP_LAYOUT_NETLIST := $(R11_TOP_RESULTS)/6_final.v
R12_PATCH_DIR := $(R12_TOP_WORK)/patch
R12_POINT := $(R12_PATCH_DIR)/point.json
R12_SPARE_KINDS := sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_mux2_1 sg13g2_a21o_1 sg13g2_xnor2_1 sg13g2_buf_4
R12_PATCH := $(R12_PATCH_DIR)/patch.tcl
PYTHON_QUIET := PYTHONDONTWRITEBYTECODE=1 python3

$(R12_POINT): $(R12_TOP_NETLIST) $(R11_TOP_NETLIST) $(R11_TOP_WORK)/final.gds $(R12_DIR)/derive_spare_patch.py $(R11_DIR)/derive_patch.py
	mkdir -p $(@D)
	$(PYTHON_QUIET) $(R12_DIR)/derive_spare_patch.py --liberty $(R11_PATCH_LIBS) --blocks $(R11_PAIR_VIEWS)/$(PAIR_TOP)_slow.lib \
	  --layout $(R11_TOP_LAYOUT_NETLIST) --released $(R11_TOP_NETLIST) --changed $(R12_TOP_NETLIST) \
	  --json $@ --verilog $(@D)/function.v --report $(@D)/derive.rpt

$(R12_PATCH_DIR)/mapped.v: $(R12_POINT)
	$(call map_cells,eco_function,$(@D)/function.v,$(R11_PATCH_LIBS),$(TOP_KIT)/lef/sg13g2_tech.lef $(TOP_KIT)/lef/sg13g2_stdcell.lef,$@,$(R12_SPARE_KINDS)) \
	  > $(@D)/mapped.log 2>&1 || { tail -20 $(@D)/mapped.log; exit 1; }

$(R12_PATCH): $(R12_PATCH_DIR)/mapped.v $(R11_TOP_WORK)/spare_cells.csv $(R12_DIR)/assign_spares.py
	$(PYTHON_QUIET) $(R12_DIR)/assign_spares.py --liberty $(R11_PATCH_LIBS) --blocks $(R11_PAIR_VIEWS)/$(PAIR_TOP)_slow.lib \
	  --point $(R12_POINT) --mapped $< --layout $(R11_TOP_LAYOUT_NETLIST) --def $(R11_TOP_WORK)/final.def \
	  --spares $(R11_TOP_WORK)/spare_cells.csv --tcl $@ --report $(@D)/spares.rpt --used $(R12_TOP_WORK)/spare_cells.csv

$(R12_TOP_WORK)/spare_cells.csv: $(R12_PATCH) ;

# ROUTING
# In a session of its own, every net but the changed ones is held as special
# wiring, and the changed nets are routed on Metal1 to Metal3 alone: with
# Metal1 and Metal2 only, global routing could not route them. Their wiring is
# then spliced into 1.1's DEF, so that every other wire stays as it was.
R12_TOP_LAYER := Metal3
R12_LEFS = $(TOP_KIT)/lef/sg13g2_tech.lef $(TOP_KIT)/lef/sg13g2_stdcell.lef $(ECO_SRAM_LEF) $(R11_PAIR_VIEWS)/$(PAIR_TOP).lef
R12_ROUTE_DIR := $(R12_TOP_WORK)/route
R12_TOP_RESULTS := $(R12_TOP_WORK)/results/ihp-sg13g2/rmh_top/base

$(R12_ROUTE_DIR)/routed.def: THREADS = 4
$(R12_ROUTE_DIR)/routed.def: $(R12_PATCH) $(R12_DIR)/route_session.tcl
	mkdir -p $(@D)
	cd $(@D) && R12_LEFS="$(R12_LEFS)" R12_DEF=$(R11_TOP_WORK)/final.def R12_PATCH=$(R12_PATCH) R12_TOP_LAYER=$(R12_TOP_LAYER) R12_HIGHEST_LAYER=TopMetal1 \
	  R12_ROUTED=$@ R12_NETS=$(@D)/nets.txt R12_REPORT=$(@D)/route.rpt \
	  $(PNR_RUN) $(R12_DIR)/route_session.tcl > $(@D)/route.log 2>&1 || { grep -v GRT-0041 $(@D)/route.log | tail -30; exit 1; }
	cat $(@D)/route.rpt

$(R12_TOP_WORK)/eco.def: $(R12_ROUTE_DIR)/routed.def $(R12_DIR)/splice_nets.py
	python3 $(R12_DIR)/splice_nets.py --released $(R11_TOP_WORK)/final.def --routed $< --nets $(<D)/nets.txt --out $@

# FINISH
# The spliced DEF becomes the routed database, with 1.1's constraints, and
# the flow writes the final views and the GDS from it. Fill is not redone.
R12_TOP_FLOW = cd $(R12_TOP_WORK) && $(ORFS) DESIGN_CONFIG=$(TOP_SCRIPTS)/config.mk WORK_HOME=$(R12_TOP_WORK) \
  FLOW_COMMON=$(ROOT)/flow/common RMH_TOP_NETLIST=$(TOP_NETLIST) RMH_TOP_SDC=$(TOP_SDC) PAIR_VIEWS=$(R11_TOP_PAIR_VIEWS) \
  PAIR_GDS=$(R11_TOP_PAIR_GDS) RCX_RULES=$(ECO_RULES) LAYER_PARASITICS_FILE=$(ECO_RC)

$(R12_TOP_RESULTS)/5_route.odb: $(R12_TOP_WORK)/eco.def $(R12_DIR)/finish_session.tcl
	mkdir -p $(@D)
	cp $(R11_TOP_RESULTS)/6_final.sdc $(@D)/5_route.sdc
	R12_LEFS="$(R12_LEFS)" R12_DEF=$< R12_DB=$@ $(PNR_RUN) $(R12_DIR)/finish_session.tcl > $(R12_TOP_WORK)/finish.log 2>&1 \
	  || { tail -20 $(R12_TOP_WORK)/finish.log; exit 1; }

.PHONY: top-1-2
top-1-2: $(R12_TOP_WORK)/final.gds

$(R12_TOP_WORK)/final.gds: THREADS = $(TOP_THREADS)
$(R12_TOP_WORK)/final.gds: $(R12_TOP_RESULTS)/5_route.odb $(R11_TOP_PAIR_GDS)
	$(R12_TOP_FLOW) do-finish do-gds
	cp $(R12_TOP_RESULTS)/6_final.def $(R12_TOP_WORK)/final.def
	$(call gds_final,$(R12_TOP_RESULTS)/6_final.gds,$@)

# SPARE CELLS AND PICTURES
.PHONY: picture-top-1-2 picture-spares-top-1-2
picture-top-1-2: $(R12_TOP_WORK)/final.gds
	QT_QPA_PLATFORM=offscreen TOP_DEF=$(R12_TOP_RESULTS)/6_final.def TOP_PICTURE=$(R12_TOP_WORK)/final.png \
	  PLATFORM_DIR=$(TOP_KIT) PAIR_VIEWS=$(R11_TOP_PAIR_VIEWS) \
	  openroad -exit -no_splash $(TOP_SCRIPTS)/picture.tcl
	convert $(R12_TOP_WORK)/final.png -colors 48 PNG8:$(ROOT)/runs/rmh_top_1_2_final.png

# OWN CHECKS
# Release 1.2's top with 1.1's partition through the same checks as 1.1,
# with the 1.2 bench. The whole design is simulated at once.
R12_CHECK_VARS = CHECKS_BUILD=$(BUILD)/checks_sim_1_2 \
  PAIR_FINAL_NETLIST=$(R11_PAIR_WORK)/views/$(PAIR_TOP).v PAIR_FINAL_SPEF=$(R11_PAIR_WORK)/views/$(PAIR_TOP).spef \
  TOP_FINAL_NETLIST=$(R12_TOP_RESULTS)/6_final.v TOP_FINAL_SPEF=$(R12_TOP_RESULTS)/6_final.spef \
  CHECK_BENCH="$(addprefix $(R12_SRC)/,$(TB_FILES))"
R12_LAYOUT_VARS = CHECKS_OUT=$(BUILD)/checks_layout_1_2 CHECKS_PAIR_WORK=$(R11_PAIR_WORK) \
  CHECKS_TOP_WORK=$(R12_TOP_WORK) CHECKS_PAIR_LEF=$(R11_PAIR_WORK)/views/$(PAIR_TOP).lef \
  FIGURES_PAIR_NETLIST=$(PAIR_RESULTS)/1_2_yosys.v \
  FLAT_PAIR_SIGNOFF=$(BUILD)/signoff/rmh_port_pair_1_1 FLAT_TOP_SIGNOFF=$(BUILD)/signoff/rmh_top_1_2 \
  FLAT_THROUGH="spare_*/X spare_*/Y"
R12_OWN_CHECKS := check-top-1-2 check-counters-1-2 check-reset-starts mask-list-1-2 check-mask-list-cases check-handoff-sdc-1-2

.PHONY: signoff-checks-1-2 check-top-1-2 check-handoff-sdc-1-2

# The hand-off SDC check on 1.2's own views, since the default source is
# now a later release's
check-handoff-sdc-1-2:
	$(MAKE) --no-print-directory check-handoff-sdc HANDOFF_SOURCE=release_1_2

signoff-checks-1-2: source-1-2
	@fail=0; for check in $(PROJECT_CHECKS); do \
	  $(MAKE) --no-print-directory $$check LEVEL=rmh_top $(R12_CHECK_VARS) || { echo "FAIL 1.2 $$check"; fail=1; }; \
	done; \
	$(MAKE) --no-print-directory check-idle-power $(R12_CHECK_VARS) || { echo "FAIL 1.2 check-idle-power"; fail=1; }; \
	$(MAKE) --no-print-directory check-layout $(R12_LAYOUT_VARS) || { echo "FAIL 1.2 check-layout"; fail=1; }; \
	for check in $(R12_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "FAIL $$check"; fail=1; }; \
	done; \
	[ $$fail -eq 0 ]

# No banned instance, the partitions and SRAMs where release 1.0 has them,
# and every cell of 1.1's top, fill included, in its place: nothing is taken
# out, so the list of cells taken out is empty.
check-top-1-2: $(R12_TOP_WORK)/final.gds
	tclsh $(ROOT)/eco/check_banned.tcl $(ECO_KIT)/dont_use.txt $(R11_PAIR_RESULTS)/6_final.v $(R12_TOP_RESULTS)/6_final.v
	tclsh $(ROOT)/eco/check_macros.tcl $(TOP_BUILD)/final.def $(R12_TOP_WORK)/final.def \
	  $(R11_PAIR_VIEWS)/$(PAIR_TOP).lef $(ECO_SRAM_LEF)
	: > $(R12_TOP_WORK)/taken_out.txt
	python3 $(R11_DIR)/check_fill.py $(R11_TOP_WORK)/final.def $(R12_TOP_WORK)/final.def \
	  $(R12_TOP_WORK)/taken_out.txt $(KIT_DIR)/lef/sg13g2_stdcell.lef --refill FILLER_R12_ --patch eco12_

# The changed nets' wiring over the cells around it: kept 1.1 wires grey,
# new ones by layer, used spare cells dark
.PHONY: picture-change-1-2
picture-change-1-2: $(R12_TOP_WORK)/final.gds $(R12_DIR)/change_picture.py
	$(PYTHON_QUIET) $(R12_DIR)/change_picture.py --def $(R12_TOP_WORK)/final.def --start $(R11_TOP_WORK)/final.def \
	  --lef $(KIT_DIR)/lef/sg13g2_stdcell.lef --nets $(R12_ROUTE_DIR)/nets.txt --used $(R12_TOP_WORK)/spare_cells.csv \
	  --svg $(R12_TOP_WORK)/change.svg --width 1000 --title "rmh_top release 1.2: wiring of the changed nets (new wires by layer)"
	convert $(R12_TOP_WORK)/change.svg -colors 48 PNG8:$(ROOT)/runs/rmh_top_1_2_change.png

# MASK LIST
# The hand-off's copy, made once the 1.2 stream exists; mask-list-1-2 in
# eco/release_1_2/mask.mk is the check that always runs again.
$(R12_TOP_WORK)/mask_list.csv: $(R12_TOP_WORK)/final.gds $(R11_TOP_WORK)/final.gds $(R12_DIR)/mask_list.py
	$(call mask_list,$(R11_TOP_WORK)/final.gds,$<,rmh_top,$@)
