# CLOCKS
set core_period 7.69
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

set fabric_period 20.0
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
set_clock_uncertainty -setup 0.6 [get_clocks clk_fabric]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fabric]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# The layout flow sets FREE_TEST_PINS, so that the shift paths are timed and repaired alongside
# the functional ones.
if {![info exists ::env(FREE_TEST_PINS)]} {
    # Functional mode keeps scan shift off and the clock gates under their own enables.
    set_case_analysis 0 [get_ports scan_en]
}
# Functional mode releases both resets through their synchronizers. The bypass is static in every
# mode, so it is held in layout too and timed in no mode.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] .. rmh_environment.sdc]
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set fabric_clock [at_mean_arrival clk_fabric]

# ELECTRICAL LIMITS
# Repairs hold every data net to about a tenth of the core period at the slow corner.
set_max_transition 0.75 [current_design]
set_max_fanout 8 [current_design]

# PCS LINKS
set pcs_inputs [get_ports {rx*_valid rx*_data[*] rx*_last tx*_ready}]
set pcs_outputs [get_ports {rx*_ready rx*_pause tx*_valid tx*_data[*] tx*_last}]
set_input_delay {*}$core_clock -max 3.4 $pcs_inputs
set_input_delay {*}$core_clock -min 0.0 $pcs_inputs
set_output_delay {*}$core_clock -max 3.4 $pcs_outputs
set_output_delay {*}$core_clock -min 0.0 $pcs_outputs
set_output_delay {*}$core_clock -max 3.4 [get_ports rst_pcs_n]
set_output_delay {*}$core_clock -min 0.0 [get_ports rst_pcs_n]

# AHB-LITE SLAVE
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fabric_clock -max 11.0 $ahb_inputs
set_input_delay {*}$fabric_clock -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_clock -max 11.0 $ahb_outputs
set_output_delay {*}$fabric_clock -min 0.0 $ahb_outputs

# SCAN AND TEST
set core_port_delay [expr {0.4 * $core_period}]
# Chains 0 to 33 are clocked by clk_core and chain 34 by clk_fabric.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 34} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock -max $core_port_delay [get_ports $core_scan_in]
set_input_delay {*}$core_clock -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core_clock -max $core_port_delay [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0.0 [get_ports $core_scan_out]

set fabric_port_delay [expr {0.4 * $fabric_period}]
set_input_delay {*}$fabric_clock -max $fabric_port_delay [get_ports {scan_in[34]}]
set_input_delay {*}$fabric_clock -min 0.0 [get_ports {scan_in[34]}]
set_output_delay {*}$fabric_clock -max $fabric_port_delay [get_ports {scan_out[34]}]
set_output_delay {*}$fabric_clock -min 0.0 [get_ports {scan_out[34]}]

set_input_delay {*}$core_clock -max $core_port_delay [get_ports test_mode]
set_input_delay {*}$core_clock -min 0.0 [get_ports test_mode]

# The tester may change scan_en at an edge of either clock, and gives both edges together at the
# pins. Its delays count from the pin at both clocks, without the trees' latency that the other
# budgets count from. With the test pins free, its paths into each side's flops and clock gates
# are timed against that side's clock alone, outside the crossing bound, so the layout flow
# repairs their hold at either clock's edge. Sign-off's modes hold scan_en constant, where these
# paths do not exist.
set_input_delay -clock clk_core -max $core_port_delay [get_ports scan_en]
set_input_delay -clock clk_core -min 0.0 [get_ports scan_en]
if {[info exists ::env(FREE_TEST_PINS)]} {
    set_input_delay -clock clk_fabric -max $fabric_port_delay -add_delay [get_ports scan_en]
    set_input_delay -clock clk_fabric -min 0.0 -add_delay [get_ports scan_en]
    set_false_path -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_fabric]
    set_false_path -from [get_clocks clk_fabric] -through [get_ports scan_en] -to [get_clocks clk_core]
}

# RESETS
# The core reset is asserted and released asynchronously and passes a synchronizer of its own
# clock, so its delay is bounded to one core period and hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# The fabric reset is the AHB-Lite bus reset, which is released on a clk_fabric edge, so its
# release is timed as an input of that clock. It also sets the slave's ready register directly.
set_input_delay {*}$fabric_clock -max $fabric_port_delay [get_ports rst_fabric_n]
set_input_delay {*}$fabric_clock -min 0.0 [get_ports rst_fabric_n]

# CLOCK CROSSINGS
# The request and acknowledge pass two-flop synchronizers and the holding registers are stable for
# two cycles of the capturing clock before they are taken, so every path between the clocks is
# bounded to one core period and hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
