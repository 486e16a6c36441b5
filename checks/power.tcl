# DESIGN
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(POWER_SPEF)

# ACTIVITY
# The dump holds nets, not pins, so each net's signal is given to its pins.
read_vcd -scope $::env(POWER_SCOPE) -begin_time $::env(POWER_BEGIN) -end_time $::env(POWER_END) -nets $::env(POWER_VCD)

# POWER
report_activity_annotation
report_power -digits 4
report_power -digits 5 -format json > $::env(POWER_JSON)
