# CASE: a delivered SDC with one port delay changed
# The frozen partition's delivered functional constraints, standalone, but with the PCS outputs'
# minimum output delay at -0.05 ns instead of 0. Its reference pin is that of release 1.0's frozen
# partition. check-handoff-sdc must fail on the hold slacks and on the constraints as written.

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

# PCS LINKS
set_input_delay -clock clk_core -reference_pin [get_pins {u_b_ingress.read_data[23]$_DFF_P_/CLK}] -max 3.6 [get_ports {*_rx_valid *_rx_data[*] *_rx_last *_tx_ready}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_b_ingress.read_data[23]$_DFF_P_/CLK}] -min 0 [get_ports {*_rx_valid *_rx_data[*] *_rx_last *_tx_ready}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_b_ingress.read_data[23]$_DFF_P_/CLK}] -max 3.6 [get_ports {*_rx_ready *_rx_pause *_tx_valid *_tx_data[*] *_tx_last}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_b_ingress.read_data[23]$_DFF_P_/CLK}] -min -0.05 [get_ports {*_rx_ready *_rx_pause *_tx_valid *_tx_data[*] *_tx_last}]

# HEADS, CREDITS AND EVENTS
set_output_delay -clock clk_core -reference_pin [get_pins {u_b_ingress.read_data[23]$_DFF_P_/CLK}] -max 6.2 [get_ports {hd_* cr_* ev_*}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_b_ingress.read_data[23]$_DFF_P_/CLK}] -min 0 [get_ports {hd_* cr_* ev_*}]

# BROADCAST AND CONFIGURATION
# Inputs from the top leave its registers, which take more than 0.1 ns from clock to output even at
# the fast corner.
set_input_delay -clock clk_core -reference_pin [get_pins {u_b_ingress.read_data[23]$_DFF_P_/CLK}] -max 6.2 [get_ports {bc_* cfg_*}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_b_ingress.read_data[23]$_DFF_P_/CLK}] -min 0.1 [get_ports {bc_* cfg_*}]

# GRANTS
set_input_delay -clock clk_core -reference_pin [get_pins {u_b_ingress.read_data[23]$_DFF_P_/CLK}] -max 4.2 [get_ports gnt_*]
set_input_delay -clock clk_core -reference_pin [get_pins {u_b_ingress.read_data[23]$_DFF_P_/CLK}] -min 0.1 [get_ports gnt_*]

# RESET AND SCAN
# The core reset arrives from the top's synchronizer, so its release is timed for recovery and
# removal.
set_input_delay -clock clk_core -reference_pin [get_pins {u_b_ingress.read_data[23]$_DFF_P_/CLK}] -max 4.2 [get_ports {rst_core_n scan_en}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_b_ingress.read_data[23]$_DFF_P_/CLK}] -min 0.1 [get_ports {rst_core_n scan_en}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_b_ingress.read_data[23]$_DFF_P_/CLK}] -max 5 [get_ports scan_in*]
set_input_delay -clock clk_core -reference_pin [get_pins {u_b_ingress.read_data[23]$_DFF_P_/CLK}] -min 0 [get_ports scan_in*]
set_output_delay -clock clk_core -reference_pin [get_pins {u_b_ingress.read_data[23]$_DFF_P_/CLK}] -max 5 [get_ports scan_out*]
set_output_delay -clock clk_core -reference_pin [get_pins {u_b_ingress.read_data[23]$_DFF_P_/CLK}] -min 0 [get_ports scan_out*]
