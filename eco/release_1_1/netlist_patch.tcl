# NETLIST PATCH
# The cones of the changed points come from the 1.1 synthesis, as
# derive_patch.py lists them in ::patch_cells, ::patch_leaves and
# ::patch_targets. Their ends are the routed nets of the same registers,
# blocks and ports, and each changed input moves to its new cone. Gates left
# without load are then swept.
proc patch_master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "netlist_patch.tcl: no cell $name in the kit"
  }
  return $found
}

# The layout's net for each net of the patch: a cone end's, or a new one
proc patch_net {name} {
  if {[dict exists $::patch_ends $name]} {
    return [dict get $::patch_ends $name]
  }
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# Registers and gates by their RTL name, without the suffix that synthesis
# gives a flop for its kind and without the layout's escapes of brackets
proc patch_registers {} {
  set found [dict create]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isSequential]} {
      dict set found [regsub {\$_[A-Z0-9_]+_$} [string map {\\ ""} [$inst getName]] ""] $inst
    }
  }
  return $found
}

proc patch_owner {owner instance} {
  set inst [$::block findInst $instance]
  if {$inst ne "NULL"} {
    return $inst
  }
  if {![dict exists $::patch_register_names $owner]} {
    error "netlist_patch.tcl: neither $instance nor a register $owner is in the layout"
  }
  return [dict get $::patch_register_names $owner]
}

proc patch_end {kind instance pin} {
  switch -- $kind {
    register {
      set term [[patch_owner $instance $instance] findITerm $pin]
    }
    block {
      set inst [$::block findInst $instance]
      set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
    }
    port {
      set term [$::block findBTerm $instance]
    }
    reused {
      return [$::block findNet $instance]
    }
    default {
      error "netlist_patch.tcl: cone end of unknown kind $kind"
    }
  }
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    return NULL
  }
  return [$term getNet]
}

# Returns a dict: cells (new instances), swept (names of the gates taken
# out) and touched (names of the nets that lost a swept load)
proc netlist_patch {} {
  set ::patch_register_names [patch_registers]
  set ::patch_ends [dict create]
  foreach leaf $::patch_leaves {
    lassign $leaf name kind instance pin
    set net [patch_end $kind $instance $pin]
    if {$net eq "NULL"} {
      error "netlist_patch.tcl: cone end $name ($kind $instance $pin) is not in the layout"
    }
    dict set ::patch_ends $name $net
  }
  set cells {}
  foreach cell $::patch_cells {
    lassign $cell name master_name connections
    if {[$::block findInst $name] ne "NULL"} {
      error "netlist_patch.tcl: $name is in the layout already"
    }
    set inst [odb::dbInst_create $::block [patch_master $master_name] $name]
    foreach {pin net_name} $connections {
      [$inst findITerm $pin] connect [patch_net $net_name]
    }
    lappend cells $inst
  }

  set swept_nets {}
  foreach target $::patch_targets {
    lassign $target owner pin net_name instance
    set iterm [[patch_owner $owner $instance] findITerm $pin]
    lappend swept_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect [patch_net $net_name]
  }

  # Only logic and buffers are swept; registers, macros, ties and the clock
  # tree stay whatever their load.
  set swept {}
  set touched {}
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
    lappend swept [$driver getName]
    odb::dbInst_destroy $driver
    foreach input $inputs {
      lappend touched [$input getName]
      lappend swept_nets $input
    }
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  return [dict create cells $cells swept $swept touched [lsort -unique $touched]]
}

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

proc place_patch_cells {cells} {
  set unplaced $cells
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
    error "netlist_patch.tcl: [llength $unplaced] new cells have no placed neighbour"
  }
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
    set width [[patch_master $master_name] getWidth]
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
    set inst [odb::dbInst_create $::block [patch_master $master_name] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return $taken
}


