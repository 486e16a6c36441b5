source [file join [file dirname [info script]] .. session.tcl]
foreach name {R11_PAIR_LEF R11_PATCH R11_RECORD R11_SPARES} {
  if {![info exists ::env($name)]} {
    error "top_session.tcl: $name is not set"
  }
}
set ::slack_rows {}
set start_cells [standard_cells]
set start_counts [banned_counts]
set places [snapshot]
set lines [list "Release 1.1 on $::env(ECO_DB)"]
extract "release 1.0 ECO, raised rules"

# PARTITION ABSTRACT
# The 1.1 partition's abstract comes in as a library of its own, and each
# copy takes its master. Size and pins must equal the old one's.
set old_master [[ord::get_db] findMaster rmh_port_pair]
read_lef -library $::env(R11_PAIR_LEF)
set library [[ord::get_db] findLib [file rootname [file tail $::env(R11_PAIR_LEF)]]]
set new_master [$library findMaster rmh_port_pair]
if {[$new_master getWidth] != [$old_master getWidth] || [$new_master getHeight] != [$old_master getHeight]} {
  error "top_session.tcl: the 1.1 partition abstract has another size"
}
proc pin_box {term} {
  set box [$term getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach term [$old_master getMTerms] {
  set twin [$new_master findMTerm [$term getName]]
  if {$twin eq "NULL" || [pin_box $twin] ne [pin_box $term]} {
    error "top_session.tcl: pin [$term getName] differs in the 1.1 partition abstract"
  }
}
foreach inst [$::block getInsts] {
  if {[$inst getMaster] eq $old_master} {
    if {![$inst swapMaster $new_master]} {
      error "top_session.tcl: [$inst getName] does not take the 1.1 abstract"
    }
  }
}

# FUNCTIONAL PATCH
# The cones of the changed registers come from the 1.1 synthesis. Their ends
# are the routed nets of the same registers, and each changed register's D
# pin moves to its new cone. Gates left without load are then swept.
source $::env(R11_PATCH)
global_route -start_incremental

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "top_session.tcl: no cell $name in the kit"
  }
  return $found
}

set ::new_cells {}
set nets [dict create]
proc patch_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

foreach leaf $::patch_leaves {
  lassign $leaf name kind
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "top_session.tcl: cone end $name ($kind) is not in the layout"
  }
}
foreach cell $::patch_cells {
  lassign $cell name master_name connections
  if {[$::block findInst $name] ne "NULL"} {
    error "top_session.tcl: $name is in the layout already"
  }
  set inst [odb::dbInst_create $::block [master $master_name] $name]
  foreach {pin net_name} $connections {
    [$inst findITerm $pin] connect [patch_net $net_name]
  }
  lappend ::new_cells $inst
}

set swept_nets {}
foreach target $::patch_targets {
  lassign $target owner pin net_name
  set owner_net [$::block findNet $owner]
  if {$owner_net eq "NULL"} {
    error "top_session.tcl: register output $owner is not in the layout"
  }
  set register [[$owner_net getFirstOutput] getInst]
  set iterm [$register findITerm $pin]
  lappend swept_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect [$::block findNet $net_name]
}

# Only logic and buffers are swept; registers, macros, ties and the clock
# tree stay whatever their load.
set removed {}
set ::touched_nets {}
while {[llength $swept_nets] > 0} {
  set swept_nets [lassign $swept_nets net]
  if {[$net getBTerms] ne ""} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  if {$driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] getType] ne "CORE"
      || [string match "*tie*" [[$driver getMaster] getName]]} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  foreach input $inputs {
    lappend ::touched_nets [$input getName]
    lappend swept_nets $input
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "PATCH: [llength $::new_cells] cells added, [llength $removed] swept"

# PLACEMENT OF NEW CELLS
# Each new cell starts at the mean of the pins it connects to that are placed
# already; cells that only meet other new cells wait for a later pass.
proc pin_centre {iterm} {
  set inst [$iterm getInst]
  if {[$inst getPlacementStatus] eq "NONE"} {
    return {}
  }
  lassign [$inst getLocation] x y
  return [list [expr {$x + [[$inst getMaster] getWidth] / 2}] [expr {$y + [[$inst getMaster] getHeight] / 2}]]
}

set unplaced $::new_cells
for {set pass 0} {[llength $unplaced] > 0 && $pass < 50} {incr pass} {
  set waiting {}
  set placed_now {}
  foreach inst $unplaced {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} {
          continue
        }
        set centre [pin_centre $other]
        if {$centre ne ""} {
          incr sum_x [lindex $centre 0]
          incr sum_y [lindex $centre 1]
          incr count
        }
      }
    }
    if {$count == 0} {
      lappend waiting $inst
    } else {
      lappend placed_now $inst [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
  }
  foreach {inst x y} $placed_now {
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced] > 0} {
  error "top_session.tcl: [llength $unplaced] new cells have no placed neighbour"
}

# ROOM FOR NEW CELLS
# Fill goes from the new cells' region, the new cells are legalized with every
# other cell locked, and each fill cell that no new cell covers is put back
# under its own name. Only the fill under new cells is then gone, and the
# gaps left beside them take new fill.
proc box_of {inst} {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  return [list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]
}

proc make_room {cells margin} {
  set margin [expr {round($margin * $::dbu)}]
  lassign [box_of [lindex $cells 0]] left bottom right top
  foreach inst $cells {
    lassign [box_of $inst] x0 y0 x1 y1
    set left [expr {min($left, $x0 - $margin)}]
    set bottom [expr {min($bottom, $y0 - $margin)}]
    set right [expr {max($right, $x1 + $margin)}]
    set top [expr {max($top, $y1 + $margin)}]
  }
  set fill {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    lassign [box_of $inst] x0 y0 x1 y1
    if {$x1 > $left && $x0 < $right && $y1 > $bottom && $y0 < $top} {
      lappend fill [list [$inst getName] [[$inst getMaster] getName] $x0 $y0 [$inst getOrient]]
      odb::dbInst_destroy $inst
    }
  }
  return $fill
}

# Fill cells back where no new cell lies, in rows keyed by their bottom edge
proc restore_fill {fill cells} {
  set rows [dict create]
  foreach inst $cells {
    lassign [box_of $inst] x0 y0 x1 y1
    dict lappend rows $y0 [list $x0 $x1]
  }
  set taken {}
  foreach entry $fill {
    lassign $entry name master_name x y orient
    set width [[master $master_name] getWidth]
    set covered 0
    if {[dict exists $rows $y]} {
      foreach span [dict get $rows $y] {
        if {[lindex $span 1] > $x && [lindex $span 0] < $x + $width} {
          set covered 1
          break
        }
      }
    }
    if {$covered} {
      lappend taken $name
      continue
    }
    set inst [odb::dbInst_create $::block [master $master_name] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return $taken
}

set targets [dict create]
foreach inst $::new_cells {
  dict set targets [$inst getName] [$inst getLocation]
}
set fill [make_room $::new_cells 15]
global_connect
legalize $places
set fill_taken [restore_fill $fill $::new_cells]
puts "FILL: [llength $fill] fill cells lifted, [llength $fill_taken] stay out under new cells"

# SPARE CELLS
# The groups go into the fill that is left, and the gaps take new fill under
# names of their own, so that no old fill name comes back on another cell.
source [file join [file dirname [info script]] spare_cells.tcl]
source $::env(R11_SPARES)
set spares [spare_cells $spare_groups $spare_contents {*}$spare_options]
filler_placement -prefix FILLER_R11_ [dict get $::flow FILL_CELLS]
global_connect

# Distance of each new cell from where it started
set longest 0.0
set longest_name ""
foreach inst $::new_cells {
  lassign [dict get $targets [$inst getName]] x0 y0
  lassign [$inst getLocation] x1 y1
  set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($::dbu)}]
  if {$distance > $longest} {
    set longest $distance
    set longest_name [$inst getName]
  }
}

# Old cells must not have moved
set moved {}
dict for {name place} $places {
  set inst [$::block findInst $name]
  if {$inst eq "NULL" || [string match "FILLER_*" $name]} {
    continue
  }
  if {"[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]" ne $place} {
    lappend moved $name
  }
}
if {[llength $moved] > 0} {
  error "top_session.tcl: [llength $moved] old cells moved or changed, first [lindex $moved 0]"
}

# ROUTING
# Every net on a new cell, and every net that lost a swept load, is laid again.
set rerouted [destroy_wires $places]
foreach name [lsort -unique $::touched_nets] {
  set net [$::block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
slack_rows "patched, global route"
route "route"
global_connect
set rows [extract "routed, raised rules"]
check_placement -verbose
puts "LIMITS: [limit_violations] pins over their slew, capacitance or fanout limits"

# RECORD
lappend lines [format "cone cells added %d, old cone cells swept %d, fill cells taken out under them %d" \
  [llength $::new_cells] [llength $removed] [llength $fill_taken]]
lappend lines [format "spare groups %d, spare cells %d (ties included), tie nets %d, fill cells taken out under them %d" \
  [llength $spare_groups] [llength [dict get $spares cells]] [llength [dict get $spares nets]] [llength [dict get $spares fill]]]
dict for {group centre} [dict get $spares centres] {
  lappend lines [format "  group %-4s at %8.2f %8.2f um, %d cells" $group {*}$centre [llength [dict get $spares groups $group]]]
}
lappend lines [format "nets laid again %d, longest distance of a new cell from its start %.1f um (%s)" \
  $rerouted $longest $longest_name]
write_db $::env(ECO_OUT_DB)
write_sdc -no_timestamp [file rootname $::env(ECO_OUT_DB)].sdc
write_report $start_cells $start_counts $lines

# Every cell that the change takes out of the released layout, for the
# frozen check's exceptions
set file [open $::env(R11_RECORD) w]
foreach name [lsort $removed] {
  puts $file "swept $name"
}
foreach name [lsort [concat $fill_taken [dict get $spares fill]]] {
  puts $file "fill $name"
}
close $file

set misses {}
if {$::drc_count > 0} {
  lappend misses "$::drc_count router markers"
}
if {[worst_slack $rows max] < 0 || [worst_slack $rows min] < 0} {
  lappend misses "negative slack"
}
if {[limit_violations] > 0} {
  lappend misses "broken slew, capacitance or fanout limits"
}
if {[llength $misses] > 0} {
  error "top_session.tcl: [join $misses {, }] after the ECO"
}
