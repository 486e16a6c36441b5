# CONSTRAINTS
# Port budgets count from the built tree's mean arrival, so the SDC is read
# again now that the tree stands.
set ::clock_tree_built 1
source $::env(PAIR_SDC_FILE)
estimate_parasitics -placement
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# SRAM CLOCK ADVANCE
# Release 2.0's copy of the 1.x hook: only the place of each chain's last
# repeater differs, since the turned SRAMs have their pins on a side edge.
# The gates stand at the clock pin, and the tree reaches the registers about
# as late as a repeated wire from a gate reaches the far SRAMs, so no point
# of a unit's own tree is early enough. Each SRAM gets a chain of repeaters
# from its gate's output instead, and the chains are padded to arrive
# together. Delay stages then hold back every gate's registers until they
# arrive SRAM_CLOCK_ADVANCE after the SRAMs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(PAIR_MACRO_HALO) * $dbu)}]
set ::clock_name $::env(PAIR_CLOCK_PORT)
set advance $::env(SRAM_CLOCK_ADVANCE)
set ::clock_buffer $::env(SRAM_CLOCK_BUFFER)
set repeater_pitch [expr {round(250 * $dbu)}]

proc ::rising_clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  if {![regexp "\\($::clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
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

proc ::feeding_registers {sram} {
  set data_pins [get_pins -quiet [lmap pattern {A_ADDR* A_DIN* A_MEN A_WEN A_REN B_ADDR* B_MEN B_WEN B_REN} {
    string cat $sram / $pattern
  }]]
  set clock_pins {}
  foreach pin [get_fanin -to $data_pins -startpoints_only] {
    set name [get_full_name $pin]
    if {[string match */CLK $name]} {
      lappend clock_pins $name
    }
  }
  return [lsort -unique $clock_pins]
}

# Register clock pins below a net, every step-th one, through the bank gates
proc ::tree_sinks {net step} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set output [$inst findITerm X]
        if {$output eq "NULL"} {
          set output [$inst findITerm Y]
        }
        set gated [$inst findITerm GCLK]
        if {[[$iterm getMTerm] getName] eq "A" && $output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && $gated ne "NULL" && [$gated getNet] ne "NULL"} {
          lappend next [$gated getNet]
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

proc ::clock_cell {loads x y name {master ""}} {
  if {$master eq ""} {
    set master $::clock_buffer
  }
  set cell [insert_buffer -buffer_cell $master -load_pins $loads -location [list $x $y] \
    -buffer_name $name -net_name $name]
  lappend ::clock_cells $cell
  return [[ord::get_db_block] findInst [get_full_name [get_cells $cell]]]
}

# SRAM repeater chains
set ::clock_cells {}
set chains {}
dict for {sram_name gate_name} $::sram_clock_gates {
  set sram [$block findInst $sram_name]
  set gate [$block findInst $gate_name]
  set gate_net [[$gate findITerm GCLK] getNet]
  set clock_box [[$sram findITerm A_CLK] getBBox]
  set pin_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
  set pin_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]
  # The SRAMs stand turned, so the pin edge is a side edge: the last
  # repeater stands just outside the halo in front of the clock pin.
  set sram_box [$sram getBBox]
  set front_y $pin_y
  if {$pin_x - [$sram_box xMin] < [$sram_box xMax] - $pin_x} {
    set front_x [expr {[$sram_box xMin] - $halo - round(4 * $dbu)}]
  } else {
    set front_x [expr {[$sram_box xMax] + $halo + round(1 * $dbu)}]
  }
  set pin_x $front_x
  lassign [$gate getLocation] gate_x gate_y
  set distance [expr {abs($gate_x - $pin_x) + abs($gate_y - $front_y)}]
  set stages [expr {max(1, int(ceil($distance / double($repeater_pitch))))}]

  foreach pin {A_CLK B_CLK} {
    [$sram findITerm $pin] connect $gate_net
  }
  set loads [list [get_pins $sram_name/A_CLK] [get_pins $sram_name/B_CLK]]
  set chain {}
  for {set stage 0} {$stage < $stages} {incr stage} {
    set x [expr {($pin_x + $stage * ($gate_x - $pin_x) / double($stages)) / $dbu}]
    set y [expr {($front_y + $stage * ($gate_y - $front_y) / double($stages)) / $dbu}]
    set cell [::clock_cell $loads $x $y sram_clock]
    set chain [linsert $chain 0 $cell]
    set loads [list [get_pins [$cell getName]/A]]
  }
  dict set chains $sram_name $chain
}
detailed_placement
estimate_parasitics -placement

# Chains padded to the latest SRAM. In the 2.0 strip the chains differ by
# up to 800 um, so a delay cell pads while more than its own delay is
# missing, and buffers pad the rest.
set latest -inf
dict for {sram_name chain} $chains {
  set latest [expr {max($latest, [::rising_clock_arrival $sram_name/A_CLK slow])}]
}
set pad_delay_cell $::env(CLOCK_DELAY_CELL)
# With CLOCK_SHORT_DELAY_CELL set, that cell pads while more than
# CLOCK_SHORT_DELAY ns is missing, in place of several buffers.
set short_cell ""
set short_delay 0.0
if {[info exists ::env(CLOCK_SHORT_DELAY_CELL)]} {
  set short_cell $::env(CLOCK_SHORT_DELAY_CELL)
  set short_delay $::env(CLOCK_SHORT_DELAY)
}
proc ::pad_master {missing long_cell long_delay short_cell short_delay} {
  if {$missing > $long_delay} {
    return $long_cell
  }
  if {$short_cell ne "" && $missing > $short_delay} {
    return $short_cell
  }
  return ""
}
dict for {sram_name chain} $chains {
  set last [lindex $chain end]
  lassign [$last getLocation] x y
  for {set pad 0} {[set missing [expr {$latest - [::rising_clock_arrival $sram_name/A_CLK slow]}]] > 0.06} {incr pad} {
    if {$pad == 12} {
      error "post_cts.tcl: the clock chain of $sram_name does not reach $latest ns"
    }
    set master [::pad_master $missing $pad_delay_cell 0.75 $short_cell $short_delay]
    ::clock_cell [list [get_pins [$last getName]/A]] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] sram_clock $master
    estimate_parasitics -placement
  }
}

# Delay stages for every gate's registers, a delay cell while more than its
# own delay is missing, then buffers. The stages stand behind each gate, so
# they are quiet while it is shut. The gate's enable is then timed against
# a clock earlier than its registers' by the stages' delay.
set target [expr {$latest + $advance}]
set delay_cell $::env(CLOCK_DELAY_CELL)
set delay_cell_delay 0.75
# With CLOCK_DELAY_STEP set, each further stage stands that far on from the
# gate towards the centre of the gate's first loads, so that the chains
# leave the clock pin instead of crowding beside it.
set step 0
if {[info exists ::env(CLOCK_DELAY_STEP)]} {
  set step [expr {round($::env(CLOCK_DELAY_STEP) * $dbu)}]
}
foreach gate_name $::clock_gates {
  set gate [$block findInst $gate_name]
  lassign [$gate getLocation] gate_x gate_y
  set head [[$gate findITerm GCLK] getNet]
  set sinks [::tree_sinks $head 10]
  set load_x 0.0
  set load_y 0.0
  set load_count 0
  foreach load [$head getITerms] {
    if {![$load isOutputSignal]} {
      lassign [[$load getInst] getLocation] load_left load_bottom
      set load_x [expr {$load_x + $load_left}]
      set load_y [expr {$load_y + $load_bottom}]
      incr load_count
    }
  }
  set reach [expr {$load_count > 0 ? hypot($load_x / $load_count - $gate_x, $load_y / $load_count - $gate_y) : 0.0}]
  for {set stage 0} {[set arrival [::mean_clock_arrival $sinks slow]] < $target - 0.05} {incr stage} {
    if {$stage == 12} {
      error "post_cts.tcl: the tree of [$gate getName] does not reach $target ns"
    }
    set loads {}
    foreach load [$head getITerms] {
      if {![$load isOutputSignal] && ![string match sram_clock* [[$load getInst] getName]]} {
        lappend loads [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      }
    }
    set x $gate_x
    set y $gate_y
    if {$step > 0 && $reach > 0} {
      set fraction [expr {min(1.0, ($stage + 1) * $step / $reach)}]
      set x [expr {round($gate_x + $fraction * ($load_x / $load_count - $gate_x))}]
      set y [expr {round($gate_y + $fraction * ($load_y / $load_count - $gate_y))}]
    }
    set master [::pad_master [expr {$target - $arrival}] $delay_cell $delay_cell_delay $short_cell $short_delay]
    set cell [::clock_cell $loads [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] clock_delay $master]
    set head [[$cell findITerm X] getNet]
    estimate_parasitics -placement
  }
}
detailed_placement
estimate_parasitics -placement
foreach cell $::clock_cells {
  set_dont_touch $cell
}

# Advance as built, at both corners
set lines [list [format "%-28s %7s %8s %8s %9s %9s" SRAM repeaters adv_slow adv_fast regs_slow regs_fast]]
set short {}
dict for {sram_name chain} $chains {
  foreach scene {slow fast} {
    set register_arrival($scene) [::mean_clock_arrival [::feeding_registers $sram_name] $scene]
    set sram_arrival($scene) [::rising_clock_arrival $sram_name/A_CLK $scene]
  }
  set repeaters 0
  set net [[[$block findInst $sram_name] findITerm A_CLK] getNet]
  while {[string match sram_clock* [[[$net getFirstOutput] getInst] getName]]} {
    incr repeaters
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
  lappend lines [format "%-28s %7d %8.3f %8.3f %9.3f %9.3f" $sram_name $repeaters \
    [expr {$register_arrival(slow) - $sram_arrival(slow)}] [expr {$register_arrival(fast) - $sram_arrival(fast)}] \
    $register_arrival(slow) $register_arrival(fast)]
  if {$register_arrival(slow) - $sram_arrival(slow) < $::env(SRAM_CLOCK_LEAST_ADVANCE)} {
    lappend short $sram_name
  }
}
set file [open $::env(REPORTS_DIR)/4_sram_clock.rpt w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
if {[llength $short] > 0} {
  error "post_cts.tcl: [llength $short] SRAMs are clocked less than $::env(SRAM_CLOCK_LEAST_ADVANCE) ns ahead of their registers: $short"
}

# TIMING REPAIR
# The stages moved the registers' mean arrival, which the port budgets
# count from, so the SDC is read once more before the repair.
source $::env(PAIR_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
set ::env(TIMING_REPORT_NAME) 4_cts_timing.rpt
source $::env(FLOW_COMMON)/report_timing.tcl
