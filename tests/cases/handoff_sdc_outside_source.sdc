# CASE: a delivered SDC that sources a file outside the delivered views
# The partition's functional constraints as release 1.0 would have handed them off with the
# environment folded in: every value is right, but the port delays still take their reference
# from the sign-off command's helper, which an integrator does not have. The timer here has it,
# so the slacks agree; check-handoff-sdc must fail on the source alone.

# CLOCK
create_clock -name clk_core -period 8.47 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_propagated_clock [all_clocks]

# Functional mode keeps scan shift off and the clock gates under their own enables.
set_case_analysis 0 [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# PORT BUDGETS
# They count from the registers' mean clock arrival, which the sign-off command's helper gives.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]

# PCS LINKS
set_input_delay {*}$core_clock -max 3.6 [get_ports {*_rx_valid *_rx_data[*] *_rx_last *_tx_ready}]
set_input_delay {*}$core_clock -min 0 [get_ports {*_rx_valid *_rx_data[*] *_rx_last *_tx_ready}]
set_output_delay {*}$core_clock -max 3.6 [get_ports {*_rx_ready *_rx_pause *_tx_valid *_tx_data[*] *_tx_last}]
set_output_delay {*}$core_clock -min 0 [get_ports {*_rx_ready *_rx_pause *_tx_valid *_tx_data[*] *_tx_last}]

# HEADS, CREDITS AND EVENTS
set_output_delay {*}$core_clock -max 6.2 [get_ports {hd_* cr_* ev_*}]
set_output_delay {*}$core_clock -min 0 [get_ports {hd_* cr_* ev_*}]

# BROADCAST AND CONFIGURATION
# Inputs from the top leave its registers, which take more than 0.1 ns from clock to output even at
# the fast corner.
set_input_delay {*}$core_clock -max 6.2 [get_ports {bc_* cfg_*}]
set_input_delay {*}$core_clock -min 0.1 [get_ports {bc_* cfg_*}]

# GRANTS
set_input_delay {*}$core_clock -max 4.2 [get_ports gnt_*]
set_input_delay {*}$core_clock -min 0.1 [get_ports gnt_*]

# RESET AND SCAN
# The core reset arrives from the top's synchronizer, so its release is timed for recovery and
# removal.
set_input_delay {*}$core_clock -max 4.2 [get_ports {rst_core_n scan_en}]
set_input_delay {*}$core_clock -min 0.1 [get_ports {rst_core_n scan_en}]
set_input_delay {*}$core_clock -max 5 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 5 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]
