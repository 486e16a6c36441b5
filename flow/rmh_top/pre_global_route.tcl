# PORT BUFFERS
# Every port gets a buffer of its own beside its pin, unless only buffers
# stand behind it already. A PCS port's buffer goes into the rows of the
# die-edge strip, halfway between its pin and the partition pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] edges.tcl]
puts "Added [add_pcs_rows] rows in the PCS bands"
set buffer_master [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
set buffered 0
set pcs_buffered 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
    continue
  }
  set others {}
  foreach iterm [$net getITerms] {
    lappend others [[[$iterm getInst] getMaster] getName]
  }
  if {[llength $others] == 0 || [llength [lsearch -all -inline -not -glob $others sg13g2_buf_*]] == 0} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  if {[regexp {^(rx|tx)[0-7]_} $name]} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "rmh_port_pair"} {
        set pin [$iterm getBBox]
        set x [expr {([$box xMin] + [$pin xMax] - [$buffer_master getWidth]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax] - [$buffer_master getHeight]) / 2}]
        set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      }
    }
    incr pcs_buffered
  }
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [get_nets [$net getName]] -location $location \
      -buffer_name port_input -net_name port_input
  } else {
    insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -load_pins [get_ports $name] -location $location \
      -buffer_name port_output -net_name port_output
  }
  incr buffered
}
puts "Port buffers: $buffered, $pcs_buffered of them on PCS ports"

# PARTITION DIODES
# The router checks antennas on the partitions' pins only as far as their
# abstract tells, and the kit's deck counts a driver that only a higher
# metal joins. A diode goes beside every partition input that the top's own
# cells drive, and beside every top gate that a partition output drives.
# The diode of a PCS input stands in the die-edge strip next to the
# partition. Held tree nets are released for the connection alone.
set diode [[ord::get_db] findMaster $::env(PORT_DIODE_CELL)]
set inset [expr {round(4 * $dbu)}]

lassign [partition_edges] column_left column_right band_top

proc add_diode {block diode net name x y} {
  regsub -all {[^A-Za-z0-9_]} $name _ name
  set inst [odb::dbInst_create $block $diode diode_$name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $held
}

set input_diodes 0
set gate_diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rmh_port_pair"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set name "[$inst getName]_[[$iterm getMTerm] getName]"
    if {[$iterm isInputSignal]} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] getType] ne "CORE"} {
        continue
      }
      set box [$iterm getBBox]
      set outline [$inst getBBox]
      set west [expr {[$inst getOrient] eq "R0"}]
      if {$west && [$box xMin] <= [$outline xMin]} {
        set x [expr {[$outline xMin] - $inset - [$diode getWidth]}]
      } elseif {!$west && [$box xMax] >= [$outline xMax]} {
        set x [expr {[$outline xMax] + $inset}]
      } elseif {[$box xMax] <= $column_left} {
        set x [expr {$column_left + $inset}]
      } elseif {[$box xMin] >= $column_right} {
        set x [expr {$column_right - $inset - [$diode getWidth]}]
      } else {
        set x [$box xMin]
      }
      add_diode $block $diode $net $name $x [$box yMin]
      incr input_diodes
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isOutputSignal] || [[[$load getInst] getMaster] getType] ne "CORE"} {
          continue
        }
        lassign [[$load getInst] getLocation] x y
        add_diode $block $diode $net "${name}_[[$load getInst] getName]_[[$load getMTerm] getName]" $x $y
        incr gate_diodes
      }
    }
  }
}
puts "Partition diodes: $input_diodes at partition inputs, $gate_diodes at gates that the partitions drive"
global_connect
detailed_placement
check_placement -verbose

# COLUMN CAPACITY
# Every wire between the band and the upper partitions runs up the centre
# column, and there the detailed router was seen to fill all Metal4 tracks
# and up to all 15 Metal2 tracks of a gcell and still route clean. The
# flow's adjustments leave 12 and 5, so global routing overflowed the column
# by some 6,000 tracks. The column is therefore routed at full capacity.
# A region adjustment can only cut, so each layer is set to none and Metal2
# and Metal3 are cut back to the floorplan's values outside the column,
# 10 um clear of it so that the gcells across its edges, which hold the
# partition pins, keep full capacity. Metal4 and above carry little outside
# the column and stay uncut, since the router takes 85% rather than 15%
# from the gcells along the edge of a region cut by 0.15.
# With TOP_EDGE_STRIPS_UNCUT set, the die-edge strips and the gcells
# across the partitions' outer edges, which hold the PCS pins, are left
# uncut the same way. In 9.6 um strips the cut left too few Metal2 tracks
# beside the partitions' PCS pins.
set die [$block getDieArea]
set margin [expr {10 * $dbu}]
set outer_left [$die xMin]
set outer_right [$die xMax]
if {[info exists ::env(TOP_EDGE_STRIPS_UNCUT)] && $::env(TOP_EDGE_STRIPS_UNCUT)} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rmh_port_pair"} {
      set box [$inst getBBox]
      if {[$inst getOrient] eq "R0"} {
        set outer_left [expr {max($outer_left, [$box xMin] + $margin)}]
      } else {
        set outer_right [expr {min($outer_right, [$box xMax] - $margin)}]
      }
    }
  }
}
set outside {}
foreach {left right} [list $outer_left [expr {$column_left - $margin}] [expr {$column_right + $margin}] $outer_right] {
  lappend outside [lmap value [list $left [$die yMin] $right [$die yMax]] {expr {$value / double($dbu)}}]
}
foreach layer {Metal4 Metal5 TopMetal1} {
  set_global_routing_layer_adjustment $layer 0
}
foreach layer {Metal2 Metal3} {
  set adjustment [[[ord::get_db_tech] findLayer $layer] getLayerAdjustment]
  set_global_routing_layer_adjustment $layer 0
  foreach box $outside {
    set_global_routing_region_adjustment $box -layer $layer -adjustment $adjustment
  }
}
