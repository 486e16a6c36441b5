THREADS ?= 8

# SYNTHESIS
# $(call synthesize,top,file list,sdc,netlist,stage folder,libraries,lefs,black boxes,parameters,don't-use cells,clock gate,timed resets,instances kept out of gating)
# Libraries go standard cells first. Parameters are name value pairs.
SYNTH_EXE ?= gatesyn
SYNTH_SDC_DIR ?= /opt/signoff
synthesize = $(SYNTH_EXE) $(ROOT)/tools/synth.tcl top $(1) filelist $(2) sdc $(3) out $(4) \
  stages $(5) libs "$(6)" lefs "$(7)" blackboxes "$(8)" parameters "$(9)" dont_use "$(10)" clock_gate "$(11)" \
  timed_resets "$(12)" clock_gate_except "$(13)" sdc_dir $(SYNTH_SDC_DIR) threads $(THREADS)

# $(call map_cells,top,verilog,liberty,lefs,netlist,cells)
# A small function mapped onto the listed cells alone: every other cell of the
# library is don't-use.
map_cells = $(SYNTH_EXE) --top $(1) --lib $(3) $(foreach lef,$(4),--lef $(lef)) \
  $$(grep -o 'cell *( *"\?[A-Za-z0-9_]*' $(3) | sed 's/.*( *"\?//' | grep . | sort -u | grep -v -x $(foreach cell,$(6),-e $(cell)) | sed 's/^/--dont-use /') \
  -o $(5) $(2)

# $(call synthesis_summary,log): the cell count and timing lines of a synthesis log
synthesis_summary = grep -E "FLOW-040|FLOW-046" $(1)

# PLACE AND ROUTE
# The stock flow runs with this tool in place of OpenROAD. A flow script
# outside the stock flow runs with PNR_RUN.
PNR_EXE ?= /usr/local/bin/laypnr
PNR_RUN = $(PNR_EXE) -exit -threads $(THREADS)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS)

# SIMULATION
SIM_EXE ?= poppy
SIMULATE = $(SIM_EXE) sim

# EQUIVALENCE
# Takes EQ_* variables from the calling rule; see tools/eqcheck/run.sh.
EQUIVALENCE = $(ROOT)/tools/eqcheck/run.sh
