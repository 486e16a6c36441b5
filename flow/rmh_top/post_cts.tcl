# CONSTRAINTS
# Port budgets count from the built tree's mean arrival, so the SDC is read
# again now that the tree stands.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
estimate_parasitics -placement
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc ::rising_clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "post_cts.tcl: no rising clock arrival at $pin"
  }
  return $late
}

proc ::mean_clock_arrival {pins scene} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [::rising_clock_arrival $pin $scene]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Register clock pins below a gate, every step-th one
proc ::gate_sinks {gate step} {
  set sinks {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set output [$inst findITerm X]
        if {[[$iterm getMTerm] getName] eq "A" && $output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend sinks "[$inst getName]/CLK"
        }
      }
    }
    set nets $next
  }
  set sample {}
  for {set index 0} {$index < [llength $sinks]} {incr index $step} {
    lappend sample [lindex $sinks $index]
  }
  return $sample
}

# Latency inside the partition from its timing view: the max_clock_tree_path
# table of its clock pin, read at the slew that the pin sees.
proc ::partition_leaf_latency {lib_file slew} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set pattern {pin\("clk_core"\).*?timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\x7b\s*values\("([^"]+)"\)}
  if {![regexp $pattern $text -> template values]} {
    error "post_cts.tcl: no max_clock_tree_path at clk_core in $lib_file"
  }
  set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\x7b[^\x7d]*index_1\("([^"]+)"\)}]
  if {![regexp $pattern $text -> index]} {
    error "post_cts.tcl: no template $template in $lib_file"
  }
  set slews [split $index ,]
  set delays [split $values ,]
  for {set i 1} {$i < [llength $slews] - 1 && [lindex $slews $i] < $slew} {incr i} {}
  set s0 [lindex $slews [expr {$i - 1}]]
  set s1 [lindex $slews $i]
  set d0 [lindex $delays [expr {$i - 1}]]
  set d1 [lindex $delays $i]
  return [expr {$d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}]
}

# BRANCH BALANCE
# The tree builder ignores the partitions' own latency, which their views
# hold. The top's gates get delay stages in front of them, or behind them
# with TOP_STAGES_BEHIND_GATES set, until their registers' mean arrival
# stands at the partitions' pins plus that latency, so the boundary paths
# see one clock arrival at both ends. A delay cell goes in while more than
# its own delay is missing, then buffers.
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rmh_port_pair"} {
    lappend partition_pins "[$inst getName]/clk_core"
  }
}
set pin_arrival [::mean_clock_arrival $partition_pins slow]
set pin_slew 0.0
foreach pin $partition_pins {
  set pin_slew [expr {max($pin_slew, [get_property [get_pins $pin] slew_max])}]
}
set leaf_latency [::partition_leaf_latency [lindex $::env(PAIR_CLOCK_VIEW) 0] $pin_slew]
set target [expr {$pin_arrival + $leaf_latency}]
puts [format "Partition pins at %.3f ns, slew %.3f ns, leaf latency %.3f ns, target %.3f ns" \
  $pin_arrival $pin_slew $leaf_latency $target]

set gates [lmap name $::top_gates {$block findInst $name}]
set behind [expr {[info exists ::env(TOP_STAGES_BEHIND_GATES)] && $::env(TOP_STAGES_BEHIND_GATES)}]
set delay_cell $::env(CLOCK_DELAY_CELL)
set delay_cell_delay 0.75
set delay_cells {}
set lines [list [format "%-40s %6s %6s %9s %9s" gate sinks stages before after]]
foreach gate $gates {
  set gate_name [$gate getName]
  lassign [$gate getLocation] x y
  set sinks [::gate_sinks $gate 5]
  set before [::mean_clock_arrival $sinks slow]
  set arrival $before
  set branch_net [get_nets -of_objects [get_pins $gate_name/CLK]]
  unset_dont_touch $branch_net
  set head [[$gate findITerm GCLK] getNet]
  for {set stage 0} {$arrival < $target - 0.05} {incr stage} {
    if {$stage == 12} {
      utl::error FLW 915 "The tree of $gate_name does not reach $target ns."
    }
    set master [expr {$target - $arrival > $delay_cell_delay ? $delay_cell : $::env(TOP_CLOCK_BUFFER)}]
    # Behind the gate the stages take over its output's loads, and the
    # gate's enable is timed against a clock earlier by their delay.
    set loads [get_pins $gate_name/CLK]
    if {$behind} {
      set loads {}
      foreach iterm [$head getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
      }
      unset_dont_touch [get_nets [$head getName]]
    }
    set cell [insert_buffer -buffer_cell $master -load_pins $loads \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_delay -net_name clock_delay]
    lappend delay_cells $cell
    set head [[[$block findInst [get_full_name [get_cells $cell]]] findITerm X] getNet]
    estimate_parasitics -placement
    set arrival [::mean_clock_arrival $sinks slow]
  }
  set_dont_touch $branch_net
  lappend lines [format "%-40s %6d %6d %9.3f %9.3f" $gate_name [llength $sinks] $stage $before $arrival]
}
detailed_placement
estimate_parasitics -placement
foreach cell $delay_cells {
  set_dont_touch $cell
  set_dont_touch [get_nets -of_objects [get_pins [get_full_name $cell]/X]]
}

# Arrivals as built, at both corners
foreach scene {slow fast} {
  set pin_arrivals($scene) [::mean_clock_arrival $partition_pins $scene]
}
lappend lines [format "partition pins: slow %.3f, fast %.3f ns; leaf latency slow %.3f ns; target %.3f ns" \
  $pin_arrivals(slow) $pin_arrivals(fast) $leaf_latency $target]
foreach gate $gates {
  set sinks [::gate_sinks $gate 5]
  lappend lines [format "%-40s slow %.3f, fast %.3f ns" [$gate getName] \
    [::mean_clock_arrival $sinks slow] [::mean_clock_arrival $sinks fast]]
}
set file [open $::env(REPORTS_DIR)/4_clock_balance.rpt w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
set ::env(TIMING_REPORT_NAME) 4_cts_timing.rpt
source $::env(FLOW_COMMON)/report_timing.tcl
