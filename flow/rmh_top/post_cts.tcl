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

# Register clock pins below a gate, every step-th one. With
# TOP_BALANCE_THROUGH_GATES set, the walk passes clock inverters and the
# bank gates below, whose clock input is also named CLK, to their flops.
proc ::gate_sinks {gate step} {
  set through [expr {[info exists ::env(TOP_BALANCE_THROUGH_GATES)] && $::env(TOP_BALANCE_THROUGH_GATES)}]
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
        set pin [[$iterm getMTerm] getName]
        set output [$inst findITerm X]
        if {$through && $output eq "NULL"} {
          set output [$inst findITerm Y]
        }
        set gated [$inst findITerm GCLK]
        if {$pin eq "A" && $output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        } elseif {$through && $pin eq "CLK" && $gated ne "NULL"} {
          if {[$gated getNet] ne "NULL"} {
            lappend next [$gated getNet]
          }
        } elseif {$pin eq "CLK"} {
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

# SOUTH PIN ROW
# With TOP_PIN_ROW_KEEPOUT set, the first row under the south pins' span
# keeps no cells from here on. A Metal1 pin beneath a pin's Metal2 shape can
# have no access, and the legalizer after the repairs put a gate there
# (run top30r_01).
if {[info exists ::env(TOP_PIN_ROW_KEEPOUT)] && $::env(TOP_PIN_ROW_KEEPOUT)} {
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set left [$die xMax]
  set right [$die xMin]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      if {[$box yMin] == [$die yMin]} {
        set left [expr {min($left, [$box xMin])}]
        set right [expr {max($right, [$box xMax])}]
      }
    }
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set margin [expr {round(5 * $dbu)}]
  odb::dbBlockage_create $block [expr {$left - $margin}] [$core yMin] [expr {$right + $margin}] \
    [expr {[$core yMin] + $row_height}]
  detailed_placement
  puts [format "No cells in the first row from %.2f to %.2f um" \
    [expr {($left - $margin) / double($dbu)}] [expr {($right + $margin) / double($dbu)}]]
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

# Every clock pin that the balance counts as a register's, for the report's
# check
set registers {}
foreach gate $gates {
  foreach pin [::gate_sinks $gate 1] {
    lappend registers [format "register %s %s" [$gate getName] $pin]
  }
}
set file [open $::env(REPORTS_DIR)/4_clock_balance.rpt w]
puts $file [join [concat $lines $registers] "\n"]
close $file
puts [join $lines "\n"]

# SCAN ENABLE DELAY
# The tester changes scan_en at a clk_core edge at the pin, while the
# registers' clocks stand up to 3.7 ns after it at the slow corner. With
# TOP_SCAN_ENABLE_STAGES set, that many delay cells at the port hold the
# whole tree back, where the hold repair would put a chain in front of each
# leaf. The count is fixed because the estimate here reads the tree before
# its repair (run top30r_01 read -2.98 ns of hold, sign-off -2.43 ns).
proc ::scan_enable_slack {side} {
  set path [lindex [find_timing_paths -from [get_clocks clk_core] -through [get_ports scan_en] \
    -to [get_clocks clk_core] -path_delay $side] 0]
  if {$path eq ""} {
    utl::error FLW 916 "No $side path from scan_en at clk_core."
  }
  return [get_property $path slack]
}

if {[info exists ::env(TOP_SCAN_ENABLE_STAGES)]} {
  set port [$block findBTerm scan_en]
  set port_box [[lindex [$port getBPins] 0] getBBox]
  set location [list [expr {[$port_box xMin] / double($dbu)}] [expr {[$port_box yMax] / double($dbu) + 10.0}]]
  set before [::scan_enable_slack min]
  set scan_cells {}
  for {set stage 0} {$stage < $::env(TOP_SCAN_ENABLE_STAGES)} {incr stage} {
    set loads {}
    foreach iterm [[$port getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    lappend scan_cells [insert_buffer -buffer_cell $delay_cell -load_pins $loads -location $location \
      -buffer_name scan_enable_delay -net_name scan_enable_delay]
  }
  detailed_placement
  estimate_parasitics -placement
  foreach cell $scan_cells {
    set_dont_touch $cell
  }
  puts [format "scan_en at clk_core: %d delay cells, hold %.3f -> %.3f ns, setup %.3f ns" \
    $stage $before [::scan_enable_slack min] [::scan_enable_slack max]]
}

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
set ::env(TIMING_REPORT_NAME) 4_cts_timing.rpt
source $::env(FLOW_COMMON)/report_timing.tcl
