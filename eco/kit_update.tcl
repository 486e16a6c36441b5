foreach name {ECO_DEF ECO_LEFS ECO_LIBS ECO_SDC ECO_RC ECO_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ECO ERROR: $name is not set"
    exit 2
  }
}
foreach file [concat $::env(ECO_LEFS) $::env(ECO_LIBS) $::env(ECO_DEF) $::env(ECO_SDC) $::env(ECO_RC)] {
  if {![file readable $file]} {
    puts "ECO ERROR: $file is missing"
    exit 2
  }
}
file mkdir $::env(ECO_OUT)

# KIT UPDATE
# Drive-1 AND-OR-invert and OR-AND-invert cells and the smallest delay gate
# become don't-use, and wire capacitance on Metal2 to Metal5 rises 15%.
set banned_pattern {^sg13g2_(a[0-9]+oi|o[0-9]+ai)_1$}
set banned_delay sg13g2_dlygate4sd1_1
set cap_factor 1.15
set raised_layers {Metal2 Metal3 Metal4 Metal5}

# DESIGN
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_def $::env(ECO_DEF)
read_sdc $::env(ECO_SDC)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set banned_masters {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp $banned_pattern [$master getName]] || [$master getName] eq $banned_delay} {
      lappend banned_masters [$master getName]
    }
  }
}
puts "banned cells: [lsort $banned_masters]"

proc banned_instances {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] in $::banned_masters} {
      lappend found $inst
    }
  }
  return $found
}

proc cell_area {} {
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK"} {
      set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
  }
  return [expr {$area / $::dbu / $::dbu}]
}

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy]) / $dbu / $dbu}]
}

proc timing {label} {
  estimate_parasitics -placement
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set total [sta::total_negative_slack_cmd max]
  set line [format "%-28s setup %7.3f ns  TNS %8.3f ns  hold %7.3f ns" $label \
    [sta::time_sta_ui $setup] [sta::time_sta_ui $total] [sta::time_sta_ui $hold]]
  puts "TIMING $line"
  return $line
}

# BEFORE
# The flow's placement RC is read from the platform's own settings, so that
# the raised values follow the installed kit.
source $::env(ECO_RC)
set before_count [llength [banned_instances]]
set before_area [cell_area]
set before_cells [llength [$block getInsts]]
set counts [dict create]
foreach inst [banned_instances] {
  dict incr counts [[$inst getMaster] getName]
}
set report {}
lappend report [timing "before, kit RC"]

# WIRE CAPACITANCE
# The placement estimate uses the average signal and clock wire, which runs
# on Metal2 to Metal5 here, so it is raised with those layers.
set raised 0
set rc [open $::env(ECO_RC)]
foreach line [split [read $rc] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer resistance capacitance]} {
    if {$layer in $raised_layers} {
      set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $cap_factor}]
      incr raised
      puts [format "set_layer_rc %s capacitance %.4e -> %.4e" $layer $capacitance [expr {$capacitance * $cap_factor}]]
    }
  } elseif {[regexp {^\s*set_wire_rc\s+(-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> kind resistance capacitance]} {
    set_wire_rc $kind -resistance $resistance -capacitance [expr {$capacitance * $cap_factor}]
    incr raised
    puts [format "set_wire_rc %s capacitance %.4e -> %.4e" $kind $capacitance [expr {$capacitance * $cap_factor}]]
  }
}
close $rc
if {$raised != [llength $raised_layers] + 2} {
  puts "ECO ERROR: $raised of [expr {[llength $raised_layers] + 2}] wire settings raised from $::env(ECO_RC)"
  exit 2
}
lappend report [timing "before, raised RC"]

# REBUILD
proc master {name} {
  set found [$::db findMaster $name]
  if {$found eq "NULL"} {
    puts "ECO ERROR: no cell $name in the kit"
    exit 2
  }
  return $found
}

proc place_beside {inst reference} {
  lassign [$reference getLocation] x y
  $inst setOrient [$reference getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Two cells take the place of one: the inner gate drives a new net, and the
# output gate keeps the old instance name and output net.
proc rebuild {inst inner_cell inner_pins outer_cell outer_pins} {
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set link [odb::dbNet_create $::block "${name}_kit_net"]
  set inner [odb::dbInst_create $::block [master $inner_cell] "${name}_kit"]
  odb::dbInst_destroy $inst
  set outer [odb::dbInst_create $::block [master $outer_cell] $name]
  foreach {cell_inst pins} [list $inner $inner_pins $outer $outer_pins] {
    foreach {pin source} $pins {
      set net [expr {$source eq "link" ? $link : [dict get $nets $source]}]
      [$cell_inst findITerm $pin] connect $net
    }
    $cell_inst setOrient $orient
    $cell_inst setLocation $x $y
    $cell_inst setPlacementStatus PLACED
  }
  return [list $inner $outer]
}

set added 0
set moved {}
foreach inst [banned_instances] {
  set cell [[$inst getMaster] getName]
  switch -- $cell {
    sg13g2_a21oi_1 {
      $inst swapMaster [master sg13g2_a21oi_2]
      lappend moved $inst
    }
    sg13g2_dlygate4sd1_1 {
      $inst swapMaster [master sg13g2_dlygate4sd2_1]
      lappend moved $inst
    }
    sg13g2_a22oi_1 {
      # !((A1 A2) + (B1 B2)) = a21oi(A1, A2, and(B1, B2))
      lappend moved {*}[rebuild $inst sg13g2_and2_1 {A B1 B B2 X link} \
        sg13g2_a21oi_2 {A1 A1 A2 A2 B1 link Y Y}]
      incr added
    }
    sg13g2_a221oi_1 {
      # !((A1 A2) + (B1 B2) + C1) = a21oi(A1, A2, a21o(B1, B2, C1))
      lappend moved {*}[rebuild $inst sg13g2_a21o_1 {A1 B1 A2 B2 B1 C1 X link} \
        sg13g2_a21oi_2 {A1 A1 A2 A2 B1 link Y Y}]
      incr added
    }
    sg13g2_o21ai_1 {
      # !((A1 + A2) B1) = nand(or(A1, A2), B1)
      lappend moved {*}[rebuild $inst sg13g2_or2_1 {A A1 B A2 X link} \
        sg13g2_nand2_1 {A link B B1 Y Y}]
      incr added
    }
    default {
      puts "ECO ERROR: no rebuild for $cell ([$inst getName])"
      exit 2
    }
  }
}

# SUPPLY
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# LEGALIZATION
# Every other standard cell is locked, so that only the rebuilt and resized
# cells move. SRAMs stay fixed, and pins and outline are not touched.
set movable [dict create]
foreach inst $moved {
  dict set movable [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set legalization "other cells locked"
if {[catch {detailed_placement} message]} {
  set legalization "every cell free"
  puts "detailed placement with the other cells locked failed: $message"
  puts "legalizing again with every standard cell free"
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set locked {}
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set displacement [expr {[catch {check_placement -verbose} message] ? "failed: $message" : "legal"}]

# AFTER
set after_count [llength [banned_instances]]
set after_area [cell_area]
set after_cells [llength [$block getInsts]]
lappend report [timing "after rebuild, raised RC"]
write_def $::env(ECO_OUT)/kit_update.def
write_verilog $::env(ECO_OUT)/kit_update.v

# REPORT
set out [open $::env(ECO_OUT)/kit_update.rpt w]
foreach channel [list stdout $out] {
  dict for {cell count} $counts {
    puts $channel [format "%-22s %6d before" $cell $count]
  }
  puts $channel [format "banned instances        %6d before, %d after" $before_count $after_count]
  puts $channel [format "cells                   %6d before, %d after (%+d)" $before_cells $after_cells [expr {$after_cells - $before_cells}]]
  puts $channel [format "standard-cell area      %.0f um2 before, %.0f um2 after (%+.0f um2, %+.2f%%)" \
    $before_area $after_area [expr {$after_area - $before_area}] [expr {100 * ($after_area - $before_area) / $before_area}]]
  puts $channel [format "utilization of the rows %.2f%% before, %.2f%% after" \
    [expr {100 * $before_area / $row_area}] [expr {100 * $after_area / $row_area}]]
  puts $channel "legalization: $legalization, $displacement"
  foreach line $report {
    puts $channel $line
  }
}
close $out
if {$after_count > 0 || $displacement ne "legal"} {
  puts "Kit update failed"
  exit 1
}
puts "Kit update done"
