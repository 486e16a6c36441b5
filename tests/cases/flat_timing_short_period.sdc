# The core clock at a quarter of its period, so that setup fails in the flat run.
create_clock -name clk_core -period 2.0 [get_ports clk_core]
set_propagated_clock [all_clocks]
