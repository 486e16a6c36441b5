set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# The SDC sees the built tree, so its port budgets count from the registers'
# mean arrival and the clock is propagated.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# The source latency stays out, because the top adds its own.
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name rmh_port_pair_$corner $out/rmh_port_pair_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/rmh_port_pair.lef
}
