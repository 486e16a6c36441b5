# CLOCK
set core_period 7.69
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# The layout flow sets FREE_TEST_PINS, so that the shift paths are timed and repaired for hold
# alongside the functional ones. The flow then also takes the shift mode's earliest input arrival,
# which is the clock edge itself, so that one hold repair covers both modes.
set test_pins_free [info exists ::env(FREE_TEST_PINS)]
if {!$test_pins_free} {
    # Functional mode keeps scan shift off and the clock gates under their own enables.
    set_case_analysis 0 [get_ports scan_en]
}
set top_min_delay [expr {$test_pins_free ? 0.0 : 0.1}]

source [file join [file dirname [info script]] .. rmh_environment.sdc]
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]

# ELECTRICAL LIMITS
# Repairs hold every data net to about a tenth of the period at the slow corner.
set_max_transition 0.75 [current_design]
set_max_fanout 8 [current_design]

# PCS LINKS
set pcs_inputs [get_ports {*_rx_valid *_rx_data[*] *_rx_last *_tx_ready}]
set pcs_outputs [get_ports {*_rx_ready *_rx_pause *_tx_valid *_tx_data[*] *_tx_last}]
set_input_delay {*}$core_clock -max 3.6 $pcs_inputs
set_input_delay {*}$core_clock -min 0.0 $pcs_inputs
set_output_delay {*}$core_clock -max 3.6 $pcs_outputs
set_output_delay {*}$core_clock -min 0.0 $pcs_outputs

# HEADS
set_output_delay {*}$core_clock -max 5.6 [get_ports hd_*]
set_output_delay {*}$core_clock -min 0.0 [get_ports hd_*]

# CREDITS AND EVENTS
set_output_delay {*}$core_clock -max 4.0 [get_ports {cr_* ev_*}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {cr_* ev_*}]

# BROADCAST AND CONFIGURATION
# Inputs from the top leave its registers, which take more than 0.1 ns from clock to output even at
# the fast corner.
set_input_delay {*}$core_clock -max 4.0 [get_ports bc_*]
set_input_delay {*}$core_clock -max 4.4 [get_ports cfg_*]
set_input_delay {*}$core_clock -min $top_min_delay [get_ports {bc_* cfg_*}]

# GRANTS
set_input_delay {*}$core_clock -max 3.2 [get_ports gnt_*]
set_input_delay {*}$core_clock -min $top_min_delay [get_ports gnt_*]

# RESET AND SCAN
# The core reset arrives from the top's synchronizer, so its release is timed for recovery and
# removal.
set_input_delay {*}$core_clock -max 3.1 [get_ports rst_core_n]
set_input_delay {*}$core_clock -max 4.2 [get_ports scan_en]
set_input_delay {*}$core_clock -min $top_min_delay [get_ports {rst_core_n scan_en}]
set_input_delay {*}$core_clock -max 5.0 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 5.0 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0.0 [get_ports scan_out*]
