foreach name {SPARES_DATA SPARES_FILL_LIST R11_PATCH} {
  if {![info exists ::env($name)]} {
    error "pair_session.tcl: $name is not set"
  }
}
set here [file dirname [file normalize [info script]]]
source [file join $here .. session.tcl]
source [file join $here spare_cells.tcl]
source $::env(SPARES_DATA)
set ::slack_rows {}
set refill_prefix FILLER_R11_

# Each signal net's wires as a short signature, to count the nets whose
# routing changed
proc wire_signatures {} {
  set signatures [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set signatures [$net getName] none
    } else {
      set box [$wire getBBox]
      dict set signatures [$net getName] "[$wire length] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
  return $signatures
}

proc fill_count {} {
  set count 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      incr count
    }
  }
  return $count
}

# BEFORE
set start_cells [standard_cells]
set start_counts [banned_counts]
set start_fill [fill_count]
extract "1.0 ECO, raised rules"
set places [snapshot]
set wires_before [wire_signatures]

# NETLIST PATCH
# The 1.1 RTL opens the eight unit gates while the synchronized reset is low.
# The points that differ between the released and the 1.1 synthesis must be
# exactly those gates' enables; each then gets one gate beside it that ORs
# its enable with the inverted reset, and the reset pin gets one buffer for
# the eight new loads. Sign-off proves the result equal to the 1.1 synthesis.
global_route -start_incremental
source [file join $here netlist_patch.tcl]
source $::env(R11_PATCH)
set ::patch_register_names [patch_registers]
set swept {}
set patch_cells {}
set reset_net [[$::block findBTerm rst_core_n] getNet]
set reset_buffer [odb::dbInst_create $::block [patch_master sg13g2_buf_4] eco11_reset_gates_buffer]
set reset_copy [odb::dbNet_create $::block eco11_reset_gates]
[$reset_buffer findITerm A] connect $reset_net
[$reset_buffer findITerm X] connect $reset_copy
lappend patch_cells $reset_buffer
foreach target $::patch_targets {
  lassign $target owner pin net_name instance
  set gate [patch_owner $owner $instance]
  if {$pin ne "GATE" || [[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
    error "pair_session.tcl: $owner/$pin changed, and only unit gate enables may"
  }
  set enable_pin [$gate findITerm GATE]
  set enable [$enable_pin getNet]
  set name [string map {. _} [regsub {\.u_cell$} [$gate getName] ""]]
  set opener [odb::dbInst_create $::block [patch_master sg13g2_nand2b_1] eco11_${name}_open_in_reset]
  set opened [odb::dbNet_create $::block eco11_${name}_enable]
  [$opener findITerm A_N] connect $enable
  [$opener findITerm B] connect $reset_copy
  [$opener findITerm Y] connect $opened
  $enable_pin disconnect
  $enable_pin connect $opened
  lassign [$gate getLocation] x y
  $opener setLocation $x $y
  $opener setOrient [$gate getOrient]
  $opener setPlacementStatus PLACED
  lappend patch_cells $opener
}
set box [[$::block findBTerm rst_core_n] getBBox]
set core [$::block getCoreArea]
$reset_buffer setLocation [expr {min([$box xMin], [$core xMax] - [[$reset_buffer getMaster] getWidth])}] \
  [expr {[$box yMin] - [$box yMin] % [[$reset_buffer getMaster] getHeight]}]
$reset_buffer setPlacementStatus PLACED
set patch_fill [make_room $patch_cells 120]
global_connect
legalize $places
set patch_fill_taken [restore_fill $patch_fill $patch_cells]
set patch_nets [destroy_wires $places]
puts "PATCH: [llength $patch_cells] cells added, [llength $swept] swept, [llength $patch_fill_taken] fill cells under them, $patch_nets nets to route again"

# SPARES
set spares [spare_cells $spare_groups $spare_contents {*}$spare_options]
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
slack_rows "spares, global route"

# ROUTE AND REFILL
route "route"
set before_refill [fill_count]
filler_placement -prefix $refill_prefix [dict get $::flow FILL_CELLS]
global_connect
set refilled [expr {[fill_count] - $before_refill}]
set rows [extract "spares, routed, raised rules"]
check_placement -verbose
puts "LIMITS: [limit_violations] pins over their slew, capacitance or fanout limits"

# FIGURES
# Old cells: none may have moved, and only the fill under the spares may be
# gone. Nets: the new tie nets, and any old net whose wires the router moved.
set removed_fill [concat [dict get $spares fill] $patch_fill_taken]
set gone {}
set longest 0
dict for {name entry} $places {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    if {$name ni $removed_fill && $name ni $swept} {
      lappend gone $name
    }
    continue
  }
  lassign $entry - x y
  lassign [$inst getLocation] nx ny
  set longest [expr {max($longest, abs($nx - $x) + abs($ny - $y))}]
}
set wires_after [wire_signatures]
set new_nets [dict get $spares nets]
set rerouted {}
dict for {name signature} $wires_before {
  if {[dict exists $wires_after $name] && [dict get $wires_after $name] ne $signature} {
    lappend rerouted $name
  }
}
set unrouted {}
foreach name $new_nets {
  if {[dict get $wires_after $name] eq "none"} {
    lappend unrouted $name
  }
}

set file [open $::env(SPARES_FILL_LIST) w]
foreach name [lsort $removed_fill] {
  puts $file "fill $name"
}
foreach name [lsort $swept] {
  puts $file "swept $name"
}
close $file

set lines [list "Release 1.1 on $::env(ECO_DB)"]
lappend lines [format "netlist change: %d cells added, %d swept, %d fill cells taken out under them, %d nets laid again" \
                 [llength $patch_cells] [llength $swept] [llength $patch_fill_taken] $patch_nets]
lappend lines [format "spare groups %d, spare cells %d (ties included), tie nets %d" \
                 [llength $spare_groups] [llength [dict get $spares cells]] [llength $new_nets]]
dict for {group centre} [dict get $spares centres] {
  lappend lines [format "group %-4s at %8.2f %8.2f um, %d cells" $group {*}$centre [llength [dict get $spares groups $group]]]
}
lappend lines [format "fill cells: %d before, %d taken out under the spares, %d new in the gaps (%s*), %d after" \
                 $start_fill [llength $removed_fill] $refilled $refill_prefix [fill_count]]
lappend lines [format "old cells moved: longest move %.3f um; old cells gone other than that fill and the swept gates: %d" \
                 [expr {$longest / double($::dbu)}] [llength $gone]]
lappend lines [format "nets routed: %d new tie nets (%d left unrouted); %d old nets whose wires the router changed" \
                 [llength $new_nets] [llength $unrouted] [llength $rerouted]]
foreach name [lrange $rerouted 0 19] {
  lappend lines "  rerouted $name"
}
write_db $::env(ECO_OUT_DB)
write_sdc -no_timestamp [file rootname $::env(ECO_OUT_DB)].sdc
set left [write_report $start_cells $start_counts $lines]

# The database and report stay for a look, but make stops on any miss.
set misses {}
if {$longest > 0 || [llength $gone] > 0} {
  lappend misses "old cells moved or gone"
}
if {[llength $unrouted] > 0} {
  lappend misses "[llength $unrouted] tie nets without wires"
}
if {$left > 0} {
  lappend misses "$left banned instances"
}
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
  error "pair_session.tcl: [join $misses {, }] after the spares"
}
