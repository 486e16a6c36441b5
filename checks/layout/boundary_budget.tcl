# SESSION
foreach lib $::env(BUDGET_LIBS) {
  read_liberty $lib
}
read_db $::env(BUDGET_DB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(BUDGET_SPEF)] 1]
read_spef $::env(BUDGET_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(BUDGET_SDC)

# BOUNDARY DELAYS
# Times count from the mean clock arrival at the top's registers, which the
# clock tree holds at the partitions' mean leaf arrival. An input's share at
# the top is its latest arrival at a partition pin. For an output, the
# partition's share is its latest arrival at the pin, and the top's is what
# the worst path through the pin leaves of the period after uncertainty.
set reference [mean_clock_arrival clk_core]
set period [get_property [get_clocks clk_core] period]
set available [expr {$period - $::env(BUDGET_UNCERTAINTY)}]
puts [format "BOUNDARY BUDGET reference %.3f ns, period %.3f ns, available %.3f ns" $reference $period $available]
set file [open $::env(BUDGET_CSV) w]
puts $file "bus,direction,pins,partition_ns,top_ns,flat_slack_ns"
foreach bus {hd_ cr_ ev_ gnt_ bc_ cfg_ rst_core_n} {
  set pins [get_pins -quiet u_pair*/${bus}*]
  if {[llength $pins] == 0} {
    puts "BOUNDARY BUDGET ERROR: no partition pin $bus*"
    exit 1
  }
  set partition ""
  set top ""
  set worst ""
  foreach pin $pins {
    set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) - $reference}]
    set slack [get_property $pin slack_max]
    if {$slack eq "" || abs($slack) > 1e6} {
      puts "BOUNDARY BUDGET ERROR: no timed path through [get_full_name $pin]"
      exit 1
    }
    set direction [get_property $pin direction]
    if {$direction eq "output"} {
      set share [expr {$available - $slack - $arrival}]
      set partition [expr {$partition eq "" ? $arrival : max($partition, $arrival)}]
      set top [expr {$top eq "" ? $share : max($top, $share)}]
    } else {
      set top [expr {$top eq "" ? $arrival : max($top, $arrival)}]
    }
    set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
  }
  set partition_text [expr {$partition eq "" ? "" : [format %.3f $partition]}]
  puts $file [format "%s,%s,%d,%s,%.3f,%.3f" $bus $direction [llength $pins] $partition_text $top $worst]
  puts [format "BOUNDARY BUDGET %-10s %-6s pins %3d partition %6s top %.3f flat slack %.3f" \
    $bus $direction [llength $pins] $partition_text $top $worst]
}
close $file
