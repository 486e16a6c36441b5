# CLOCKS
# The tester drives both clocks at the shift period.
set shift_period 40.0
set core_period 7.69
create_clock -name clk_core -period $shift_period [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name clk_fabric -period $shift_period [get_ports clk_fabric]
set_clock_uncertainty -setup 0.6 [get_clocks clk_fabric]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fabric]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Shift mode selects the scan input of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# The tester drives the resets straight to the flops, past their synchronizers.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] .. rmh_environment.sdc]
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set fabric_clock [at_mean_arrival clk_fabric]

# ELECTRICAL LIMITS
# The functional mode's limits, which sign-off holds in every mode
set_max_transition 0.75 [current_design]
set_max_fanout 8 [current_design]

# PORTS
# Chains 0 to 33 are clocked by clk_core and chain 34 by clk_fabric.
set core_inputs {rx*_valid rx*_data[*] rx*_last tx*_ready}
set core_outputs {rx*_ready rx*_pause tx*_valid tx*_data[*] tx*_last rst_pcs_n}
for {set chain 0} {$chain < 34} {incr chain} {
    lappend core_inputs "scan_in\[$chain\]"
    lappend core_outputs "scan_out\[$chain\]"
}
set fabric_inputs {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_in[34]}
set fabric_outputs {ahb_hreadyout ahb_hrdata[*] ahb_hresp scan_out[34]}

set port_delay [expr {0.4 * $shift_period}]
set_input_delay {*}$core_clock -max $port_delay [get_ports $core_inputs]
set_input_delay {*}$core_clock -min 0.0 [get_ports $core_inputs]
set_output_delay {*}$core_clock -max $port_delay [get_ports $core_outputs]
set_output_delay {*}$core_clock -min 0.0 [get_ports $core_outputs]
set_input_delay {*}$fabric_clock -max $port_delay [get_ports $fabric_inputs]
set_input_delay {*}$fabric_clock -min 0.0 [get_ports $fabric_inputs]
set_output_delay {*}$fabric_clock -max $port_delay [get_ports $fabric_outputs]
set_output_delay {*}$fabric_clock -min 0.0 [get_ports $fabric_outputs]

set test_pins [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -max $port_delay $test_pins
set_input_delay {*}$core_clock -min 0.0 $test_pins

# RESETS
# In test mode both reset pins drive every flop through the bypass, asynchronously to the shift
# clocks, so their delay keeps the functional bound of one core period and hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_fabric_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}]

# CLOCK CROSSINGS
# No scan chain crosses between the clocks, and the functional crossings keep their bound of one
# core period with hold not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
