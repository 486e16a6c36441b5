# SESSION
foreach lib $::env(SCAN_LIBS) {
  read_liberty $lib
}
read_db $::env(SCAN_DB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SCAN_SPEF)] 1]
read_spef $::env(SCAN_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(SCAN_SDC)

# SCAN ENABLE AGAINST THE FABRIC CLOCK
# The shift mode holds scan_en at 1 and the functional mode at 0, so its
# change is timed in neither mode against clk_fabric. Here it is freed and
# also launched by clk_fabric at the shift mode's earliest arrival, the clock
# edge, and the hold of those paths is read: into the flops of the fabric's
# chain and the fabric's gates. Setup into them stays under the crossing
# bound of the constraints.
unset_case_analysis [get_ports scan_en]
set port_delay [expr {0.4 * [get_property [get_clocks clk_fabric] period]}]
set_input_delay -clock clk_fabric -max $port_delay [get_ports scan_en] -add_delay
set_input_delay -clock clk_fabric -min 0.0 [get_ports scan_en] -add_delay
set path [lindex [find_timing_paths -from [get_clocks clk_fabric] -through [get_ports scan_en] -path_delay min] 0]
if {$path eq ""} {
  puts "SCAN ENABLE ERROR: no timed path from scan_en"
  exit 1
}
set slack [get_property $path slack]
puts [format "SCAN ENABLE %s hold %+.3f ns to %s (%s)" $::env(SCAN_LABEL) $slack \
  [get_full_name [get_property $path endpoint]] [get_name [get_property $path endpoint_clock]]]
exit [expr {$slack < 0}]
