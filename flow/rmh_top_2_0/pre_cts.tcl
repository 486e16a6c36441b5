set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_buffer $::env(TOP_CLOCK_BUFFER)
set repeater_pitch [expr {round($::env(TOP_REPEATER_PITCH) * $dbu)}]

source [file join [file dirname [info script]] .. rmh_top edges.tcl]
lassign [partition_edges] column_left column_right band_top

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc microns {x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Repeaters between a driver and a load, one every repeater pitch, put in
# from the load backwards
proc repeat_towards {master load_pin from_x from_y to_x to_y pitch name} {
  set distance [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set stages [expr {int(ceil($distance / double($pitch))) - 1}]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set share [expr {($stage + 1) / double($stages + 1)}]
    set x [expr {$to_x + $share * ($from_x - $to_x)}]
    set y [expr {$to_y + $share * ($from_y - $to_y)}]
    set cell [insert_buffer -buffer_cell $master -load_pins [get_pins $load_pin] \
      -location [microns $x $y] -buffer_name $name -net_name $name]
    set load_pin "[get_full_name $cell]/A"
    lappend ::tree_cells [get_full_name $cell]
  }
}
set ::tree_cells {}

# CLOCK LOADS
# The core clock port feeds the four partitions and the top's own gates,
# nothing else.
set clock_port [$block findBTerm clk_core]
set clock_net [$clock_port getNet]
set partition_pins {}
set gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "rmh_port_pair"} {
    lappend partition_pins $iterm
  } elseif {[$inst findITerm GCLK] ne "NULL"} {
    lappend gates $inst
  } else {
    utl::error FLW 911 "[pin_name $iterm] on clk_core is neither a partition pin nor a clock gate."
  }
}
if {[llength $partition_pins] != 4} {
  utl::error FLW 912 "clk_core reaches [llength $partition_pins] partition pins, not 4."
}

# SPLIT POINT
# The split stands in the middle of the column, level with the middle of the
# four partition clock pins, so that the four branches are equally long.
set split_x [expr {($column_left + $column_right) / 2}]
set split_y 0
foreach iterm $partition_pins {
  set split_y [expr {$split_y + [lindex [pin_centre $iterm] 1] / 4}]
}
lassign [microns $split_x $split_y] x y
puts [format "Clock split at (%.2f, %.2f)" $x $y]

# TOP GATES
# The top's own gates sit beside the split and are held there, or the tree
# builder moves them towards their registers.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set index 0
set gate_pitch [expr {round(20 * $dbu)}]
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  set gate_x [expr {$split_x + round(($index - ([llength $gates] - 1) / 2.0) * $gate_pitch)}]
  set gate_y [expr {$split_y - 2 * $row_height}]
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus PLACED
  incr index
}

# BRANCHES
# One buffer a partition at the split drives the straight wire to its pin.
# The top's branch has a buffer of its own, ahead of the delay that the
# hook after the tree adds in front of each gate.
set branch_pins {}
foreach iterm $partition_pins {
  set cell [insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins [pin_name $iterm]] \
    -location [list $x $y] -buffer_name clock_branch -net_name clock_branch]
  lappend ::tree_cells [get_full_name $cell]
  lappend branch_pins [get_pins [get_full_name $cell]/A]
}
set gate_pins [lmap gate $gates {get_pins [$gate getName]/CLK}]
set cell [insert_buffer -buffer_cell $clock_buffer -load_pins $gate_pins \
  -location [list $x [expr {$y - 6}]] -buffer_name clock_top -net_name clock_top]
lappend ::tree_cells [get_full_name $cell]
lappend branch_pins [get_pins [get_full_name $cell]/A]
set split [insert_buffer -buffer_cell $clock_buffer -load_pins $branch_pins \
  -location [list $x $y] -buffer_name clock_split -net_name clock_split]
lappend ::tree_cells [get_full_name $split]

# TRUNK
# Repeaters up the column from the port to the split.
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
repeat_towards $clock_buffer "[get_full_name $split]/A" $port_x [$port_box yMin] $split_x $split_y \
  $repeater_pitch clock_trunk

# CORE RESET TREE
# The synchronized core reset reaches the partitions through the repair
# buffers' chain. Their four pins are taken off it and get a trunk up the
# column to a split beside the clock split, with a buffer for each pin.
set reset_pins {}
set reset_root ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rmh_port_pair"} {
    continue
  }
  set iterm [$inst findITerm rst_core_n]
  set net [$iterm getNet]
  set inversions 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 913 "[pin_name $iterm] has no driver."
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    } elseif {![string match sg13g2_buf_* $master]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$inversions % 2 != 0 || ($reset_root ne "" && $net ne $reset_root)} {
    utl::error FLW 914 "The partitions' core resets come from different nets."
  }
  set reset_root $net
  $iterm disconnect
  $iterm connect $reset_root
  lappend reset_pins $iterm
}

set reset_y [expr {$split_y + 2 * $row_height}]
lassign [microns $split_x $reset_y] x y
set branch_pins {}
foreach iterm $reset_pins {
  set cell [insert_buffer -buffer_cell $::env(TOP_RESET_BUFFER) -load_pins [get_pins [pin_name $iterm]] \
    -location [list $x $y] -buffer_name reset_branch -net_name reset_branch]
  lappend ::tree_cells [get_full_name $cell]
  lappend branch_pins [get_pins [get_full_name $cell]/A]
}
set reset_split [insert_buffer -buffer_cell $::env(TOP_RESET_BUFFER) -load_pins $branch_pins \
  -location [list $x $y] -buffer_name reset_split -net_name reset_split]
lappend ::tree_cells [get_full_name $reset_split]
set root_driver [[$reset_root getFirstOutput] getInst]
lassign [$root_driver getLocation] root_x root_y
repeat_towards $::env(TOP_RESET_BUFFER) "[get_full_name $reset_split]/A" $root_x $root_y $split_x $reset_y \
  $repeater_pitch reset_trunk

# Buffers of the old chain that now drive nothing go. Spare cells drive
# nothing by design and stay.
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
      continue
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$inst findITerm X] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      set net [[$inst findITerm Y] getNet]
    } else {
      continue
    }
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
}
puts "Core reset: [llength $reset_pins] partition pins on a tree, $removed chain buffers removed"

# FABRIC CLOCK ROOT
# The fabric clock reaches only its two gates, one held open, so the port
# gets a buffer of its own beside the pin.
set fabric_port [$block findBTerm clk_fabric]
set fabric_box [[lindex [$fabric_port getBPins] 0] getBBox]
set fabric_loads [lmap iterm [[$fabric_port getNet] getITerms] {get_pins [pin_name $iterm]}]
set fabric_root [insert_buffer -buffer_cell $clock_buffer -load_pins $fabric_loads \
  -location [microns [$fabric_box xMin] [expr {[$fabric_box yMax] + 4 * $row_height}]] \
  -buffer_name clock_fabric_root -net_name clock_fabric_root]
lappend ::tree_cells [get_full_name $fabric_root]
set fabric_root [$block findInst [get_full_name $fabric_root]]
set fabric_root [$fabric_root findITerm X]

# TREE BUILDER
# The trunk, the branches and the reset tree are held. The builder works
# only below the gates and on the fabric clock, and the flow's stage reads
# its arguments after this hook.
detailed_placement
foreach name $::tree_cells {
  set_dont_touch [get_cells $name]
  set_dont_touch [get_nets -of_objects [get_pins $name/X]]
}
set_dont_touch [get_nets clk_core]
set ::top_gates [lmap gate $gates {$gate getName}]
foreach gate $gates {
  $gate setPlacementStatus FIRM
}
set tree_nets [lmap gate $gates {[[$gate findITerm GCLK] getNet] getName}]
foreach iterm [[$fabric_root getNet] getITerms] {
  set gated [[$iterm getInst] findITerm GCLK]
  if {$gated ne "NULL"} {
    lappend tree_nets [[$gated getNet] getName]
  }
}

# With TOP_TREE_BANK_GATES set, the outputs of the gates that stand on a
# listed net get trees too. The builder leaves an unlisted net unbuffered,
# and a bank gate of drive 1 then reached 1.0 ns of slew on its eight flops
# across the column (run top30_04).
if {[info exists ::env(TOP_TREE_BANK_GATES)] && $::env(TOP_TREE_BANK_GATES)} {
  set listed [llength $tree_nets]
  foreach name $tree_nets {
    foreach iterm [[$block findNet $name] getITerms] {
      set gated [[$iterm getInst] findITerm GCLK]
      if {![$iterm isOutputSignal] && $gated ne "NULL" && [$gated getNet] ne "NULL"} {
        lappend tree_nets [[$gated getNet] getName]
      }
    }
  }
  puts "Bank gates' outputs listed: [expr {[llength $tree_nets] - $listed}]"
}
set ::env(CTS_ARGS) [list -no_inverters -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(TOP_TREE_SKEW) \
  -clk_nets $tree_nets]
puts "Tree nets: $tree_nets"
