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

# NETLIST PATCH
source [file join [file dirname [info script]] netlist_patch.tcl]
source $::env(R11_PATCH)
global_route -start_incremental
set patch [netlist_patch]
set ::new_cells [dict get $patch cells]
set removed [dict get $patch swept]
set ::touched_nets [dict get $patch touched]
puts "PATCH: [llength $::new_cells] cells added, [llength $removed] swept"
place_patch_cells $::new_cells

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
