foreach name {R12_LEFS R12_DEF R12_PATCH R12_TOP_LAYER R12_HIGHEST_LAYER R12_ROUTED R12_NETS R12_REPORT} {
  if {![info exists ::env($name)]} {
    error "route_session.tcl: $name is not set"
  }
}
foreach lef $::env(R12_LEFS) {
  read_lef $lef
}
read_def $::env(R12_DEF)
set block [ord::get_db_block]
set changed [dict create]
set losing [dict create]

proc find_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "route_session.tcl: no instance $name"
  }
  return $inst
}

proc find_iterm {name pin} {
  set iterm [[find_instance $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "route_session.tcl: no pin $name/$pin"
  }
  return $iterm
}

proc attach {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::changed [$old getName] 1
    dict set ::losing [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::changed [$net getName] 1
}

proc new_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
  }
  return $net
}

# Each wire and via shape of a net as layer and box
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set iterator [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    set box [$shape getBox]
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      foreach via_box [[$shape getTechVia] getBoxes] {
        lappend shapes [list [[$via_box getTechLayer] getName] [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
          [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
      }
    } else {
      lappend shapes [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort -unique $shapes]
}

# NETLIST CHANGE
# Spare pins leave their ties and join the function's nets; the rectified
# net's loads move to the function's output. No cell is placed or moved.
source $::env(R12_PATCH)
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] "[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
}
foreach entry $::spare_pins {
  lassign $entry name pin kind reference driver_pin
  if {![string match "spare_*" $name]} {
    error "route_session.tcl: $name is not a spare cell"
  }
  if {$kind eq "new"} {
    set net [new_net $reference]
  } else {
    set net [[find_iterm $reference $driver_pin] getNet]
    if {$net eq "NULL"} {
      error "route_session.tcl: $reference/$driver_pin drives no net"
    }
  }
  attach [find_iterm $name $pin] $net
}
foreach entry $::moved_loads {
  lassign $entry name pin net_name
  attach [find_iterm $name $pin] [new_net $net_name]
}
set old_shapes [dict create]
foreach name [dict keys $changed] {
  dict set old_shapes $name [wire_shapes [$block findNet $name]]
}
puts "PATCH: [llength $::spare_pins] spare pins joined, [llength $::moved_loads] loads moved, [dict size $changed] nets changed"

# HELD NETS
# Every other net becomes special, with each of its wire and via shapes as a
# special shape, so that the router treats it as fixed and cannot move it.
# A changed net that only gains pins keeps its wiring, to which the router
# adds a branch. A net that loses a pin loses its wires and is routed again.
set shape_count 0
set held 0
set held_wires {}
set branched {}
set iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  set name [$net getName]
  if {[dict exists $changed $name]} {
    if {[dict exists $losing $name]} {
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    } elseif {$wire ne "NULL"} {
      lappend branched $name
    }
    continue
  }
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  lappend held_wires $special
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr shape_count
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "HELD: $held nets, $shape_count shapes; nets that keep their wiring and gain a branch: $branched"

# KEEP-OUT ABOVE THE TOP LAYER
# A net that gains a branch may keep wires above the top layer, so the router
# must be free to leave them there. Over the changed nets' area the cut layer
# above the top layer is blocked, but around every cut already there, so that
# no new wire can climb above the top layer.
set tech [[ord::get_db] getTech]
set top_layer [$tech findLayer $::env(R12_TOP_LAYER)]
set cut_layer [$top_layer getUpperLayer]
set dbu [$tech getDbUnitsPerMicron]
set xs {}
set ys {}
foreach name [dict keys $changed] {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
set margin [expr {20 * $dbu}]
set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
lassign $area ax0 ay0 ax1 ay1
set clearance [expr {$dbu / 2}]
set holes {}
proc add_hole {box} {
  lassign $box x0 y0 x1 y1
  if {$x1 < $::ax0 || $x0 > $::ax1 || $y1 < $::ay0 || $y0 > $::ay1} {
    return
  }
  lappend ::holes [list [expr {$x0 - $::clearance}] [expr {$y0 - $::clearance}] \
    [expr {$x1 + $::clearance}] [expr {$y1 + $::clearance}]]
}
foreach name $branched {
  foreach shape [wire_shapes [$block findNet $name]] {
    if {[lindex $shape 0] eq [$cut_layer getName]} {
      add_hole [lrange $shape 1 end]
    }
  }
}
foreach net [$block getNets] {
  foreach special_wire [$net getSWires] {
    foreach box [$special_wire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[$via getBottomLayer] eq $top_layer} {
        add_hole [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
proc cut_holes {area holes} {
  lassign $area x0 y0 x1 y1
  set edges [list $x0 $x1]
  foreach hole $holes {
    lassign $hole hx0 hy0 hx1 hy1
    if {$hx1 <= $x0 || $hx0 >= $x1 || $hy1 <= $y0 || $hy0 >= $y1} {
      continue
    }
    lappend edges [expr {max($hx0, $x0)}] [expr {min($hx1, $x1)}]
  }
  set edges [lsort -integer -unique $edges]
  set boxes {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans {}
    foreach hole $holes {
      lassign $hole hx0 hy0 hx1 hy1
      if {$hx0 < $right && $hx1 > $left && $hy1 > $y0 && $hy0 < $y1} {
        lappend spans [list [expr {max($hy0, $y0)}] [expr {min($hy1, $y1)}]]
      }
    }
    set bottom $y0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$low > $bottom} {
        lappend boxes [list $left $bottom $right $low]
      }
      set bottom [expr {max($bottom, $high)}]
    }
    if {$bottom < $y1} {
      lappend boxes [list $left $bottom $right $y1]
    }
  }
  return $boxes
}
set keep_outs {}
foreach box [cut_holes $area $holes] {
  lappend keep_outs [odb::dbObstruction_create $block $cut_layer {*}$box]
}
puts "KEEP-OUT: [$cut_layer getName] over [expr {([lindex $area 2] - [lindex $area 0]) / $dbu}] by [expr {([lindex $area 3] - [lindex $area 1]) / $dbu}] um, [llength $holes] holes, [llength $keep_outs] boxes"

# ROUTING
# Global routing may use no layer above the top layer, and the router only
# the kept wires there. The design's own top routing layer bounds both.
set layer $::env(R12_TOP_LAYER)
set highest $::env(R12_HIGHEST_LAYER)
set_routing_layers -signal Metal1-$highest
set above [[$tech findLayer $layer] getUpperLayer]
while {$above ne "NULL" && [$above getName] ne $highest} {
  if {[$above getType] eq "ROUTING"} {
    set_global_routing_layer_adjustment [$above getName] 1.0
  }
  set above [$above getUpperLayer]
}
set_global_routing_layer_adjustment $highest 1.0
global_route -verbose
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $highest \
  -output_drc [file rootname $::env(R12_ROUTED)]_drc.rpt -verbose 1
foreach keep_out $keep_outs {
  odb::dbObstruction_destroy $keep_out
}

# CHECKS
# A marker between a held net and the keep-out is the keep-out's own, since
# neither moves: only markers on the changed nets count.
set markers 0
set keep_out_markers 0
foreach category [$block getMarkerCategories] {
  foreach marker [$category getAllMarkers] {
    set ours 0
    foreach source [$marker getSources] {
      if {![catch {$source getName} source_name] && [dict exists $changed $source_name]} {
        set ours 1
      }
    }
    if {$ours} {
      incr markers
    } else {
      incr keep_out_markers
    }
  }
}
set moved {}
foreach inst [$block getInsts] {
  if {"[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]" ne [dict get $places [$inst getName]]} {
    lappend moved [$inst getName]
  }
}
set unrouted {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
# Only the changed nets' wiring is taken from here, and some held shapes
# (patches narrower than a path) cannot be written as special wiring
foreach special $held_wires {
  odb::dbSWire_destroy $special
}
write_def $::env(R12_ROUTED)

# Shapes of the changed nets that are gone or new, by layer
set layer_changes [dict create]
foreach name [dict keys $changed] {
  set before [dict get $old_shapes $name]
  set after [wire_shapes [$block findNet $name]]
  foreach shape $before {
    if {$shape ni $after} {
      dict incr layer_changes "[lindex $shape 0] removed"
    }
  }
  foreach shape $after {
    if {$shape ni $before} {
      dict incr layer_changes "[lindex $shape 0] added"
    }
  }
}
set allowed {}
set current [$tech findLayer Metal1]
while {$current ne "NULL"} {
  lappend allowed [$current getName]
  if {[$current getName] eq $layer} {
    break
  }
  set current [$current getUpperLayer]
}
set outside {}
dict for {key count} $layer_changes {
  if {[lindex $key 0] ni $allowed} {
    lappend outside "$key $count"
  }
}
set file [open $::env(R12_NETS) w]
foreach name [lsort [dict keys $changed]] {
  puts $file "$name [expr {$name in $branched ? {branch} : {routed}}]"
}
close $file
set file [open $::env(R12_REPORT) w]
dict for {key count} $layer_changes {
  puts $file "shapes $key $count"
}
puts $file "nets changed [dict size $changed], nets held $held, held shapes $shape_count"
puts $file "nets that keep their wiring and gain a branch [llength $branched], new wires on Metal1 to $layer, router markers on changed nets $markers (between held nets and the keep-out $keep_out_markers), cells moved [llength $moved], changed nets left unrouted [llength $unrouted]"
close $file
if {$markers > 0 || [llength $moved] > 0 || [llength $unrouted] > 0 || [llength $outside] > 0} {
  error "route_session.tcl: $markers router markers, [llength $moved] cells moved, unrouted: $unrouted, changed above $layer: $outside"
}
