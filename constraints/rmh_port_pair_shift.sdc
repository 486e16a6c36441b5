# CLOCK
set shift_period 40.0
create_clock -name clk_core -period $shift_period [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Shift mode selects the scan input of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] rmh_environment.sdc]
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]

# PORTS
set port_delay [expr {0.4 * $shift_period}]
set timed_inputs [all_inputs -no_clocks]
set_input_delay {*}$core_clock -max $port_delay $timed_inputs
set_input_delay {*}$core_clock -min 0.0 $timed_inputs
set_output_delay {*}$core_clock -max $port_delay [all_outputs]
set_output_delay {*}$core_clock -min 0.0 [all_outputs]
