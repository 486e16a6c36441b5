# PROJECT CHECKS
# Netlists run from X on the kit's cell models with their specify blocks off,
# in which the cells' delayed inputs follow their pins.
CHECK_SIM_OPTIONS := -DFUNCTIONAL --timescale 1ns/1ps --threads 1 --seed 1
CHECK_SIM_NETLIST := -nospecify

# $(call check_simulate,file list,top,options and plusargs,log)
check_simulate = $(SIMULATE) -f $(1) --top $(2) $(CHECK_SIM_OPTIONS) $(3) < /dev/null > $(4) 2>&1

# $(call check_sim_include,folder): where a testbench finds its generated includes
check_sim_include = +incdir+$(1)

# $(call check_random_start,seed,module): every register of the module starts
# at a two-state value drawn from the seed
check_random_start = --two-state=random:$(1) --two-state-module $(2)
