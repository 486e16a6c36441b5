# SETTINGS
set block [ord::get_db_block]
set die [$block getDieArea]
set in_port $::env(SCAN_IN_PORT)
set out_port $::env(SCAN_OUT_PORT)
set max_length $::env(SCAN_MAX_LENGTH)
set last_exclude $::env(SCAN_LAST_EXCLUDE)

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend flops $inst
  }
}

# CHAIN GROUPS
# SCAN_GROUPS holds triples of an instance pattern and the first and last
# chain index that its flops use. A flop joins the first group that it
# matches, so a level with two clocks gives each clock's flops a group.
if {[env_var_exists_and_non_empty SCAN_GROUPS]} {
  set groups $::env(SCAN_GROUPS)
} else {
  set groups [list * 0 [expr {$::env(SCAN_CHAINS) - 1}]]
}
set chain_count 0
foreach {pattern first last} $groups {
  for {set index $first} {$index <= $last} {incr index} {
    foreach port [list $in_port $out_port] {
      if {[$block findBTerm "${port}\[$index\]"] eq "NULL"} {
        error "scan_stitch.tcl: no port ${port}\[$index\]"
      }
    }
    incr chain_count
  }
}
if {$chain_count != $::env(SCAN_CHAINS)} {
  error "scan_stitch.tcl: the groups hold $chain_count chains, $::env(SCAN_CHAINS) expected"
}

source [file join [file dirname [info script]] scan_end.tcl]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_centre {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# GROUP MEMBERS
set members [dict create]
foreach flop $flops {
  foreach {pattern first last} $groups {
    if {[string match $pattern [$flop getName]]} {
      dict lappend members $pattern $flop
      break
    }
  }
}

set report {}
foreach {pattern first last} $groups {
  if {![dict exists $members $pattern]} {
    error "scan_stitch.tcl: no scan flops match $pattern"
  }
  set group [dict get $members $pattern]
  set chains [expr {$last - $first + 1}]

  # The scan ports of the group decide the strip direction. With ports on the
  # east or west edge the strips are horizontal, else vertical.
  set port_x 0
  set port_y 0
  for {set index $first} {$index <= $last} {incr index} {
    lassign [port_centre "${in_port}\[$index\]"] x y
    set port_x [expr {$port_x + $x / double($chains)}]
    set port_y [expr {$port_y + $y / double($chains)}]
  }
  set to_x [expr {min($port_x - [$die xMin], [$die xMax] - $port_x)}]
  set to_y [expr {min($port_y - [$die yMin], [$die yMax] - $port_y)}]
  if {$to_x <= $to_y} {
    set across 1
    set along 0
    set near_high [expr {$port_x > ([$die xMin] + [$die xMax]) / 2}]
  } else {
    set across 0
    set along 1
    set near_high [expr {$port_y > ([$die yMin] + [$die yMax]) / 2}]
  }

  # STRIPS
  # The group is cut into strips parallel to the edge, one a chain. A chain
  # runs out along one half of its strip and back along the other, so that
  # it starts and ends near its ports. Strips are matched to the ports in
  # their order along the edge.
  set ordered {}
  foreach flop $group {
    lappend ordered [list [lindex [centre $flop] $across] [lindex [centre $flop] $along] $flop]
  }
  set ordered [lsort -real -decreasing -index 0 $ordered]
  set ports {}
  for {set index $first} {$index <= $last} {incr index} {
    lappend ports [list [lindex [port_centre "${in_port}\[$index\]"] $across] $index]
  }
  set ports [lsort -real -decreasing -index 0 $ports]

  set total [llength $ordered]
  for {set strip 0} {$strip < $chains} {incr strip} {
    set start [expr {($strip * $total) / $chains}]
    set end [expr {(($strip + 1) * $total) / $chains - 1}]
    set cells [lrange $ordered $start $end]
    # A strip with no flop that may end a chain takes the nearest such flop
    # of the strips after it in exchange for its own last flop, so that
    # every chain still ends on a flop with a reset.
    set endable 0
    foreach entry $cells {
      if {[flop_has_reset [lindex $entry 2]] && ![string match $last_exclude [[lindex $entry 2] getName]]} {
        set endable 1
        break
      }
    }
    for {set k [expr {$end + 1}]} {!$endable && $k < $total} {incr k} {
      set flop [lindex $ordered $k 2]
      if {[flop_has_reset $flop] && ![string match $last_exclude [$flop getName]]} {
        set taken [lindex $ordered $k]
        lset ordered $k [lindex $ordered $end]
        lset ordered $end $taken
        set cells [lrange $ordered $start $end]
        set endable 1
        puts "scan_stitch.tcl: strip $strip takes [$flop getName] from a later strip to end its chain"
      }
    }
    set half [expr {[llength $cells] / 2}]
    set outward [lrange $cells 0 [expr {$half - 1}]]
    set inward [lrange $cells $half end]
    if {$near_high} {
      set outward [lsort -real -decreasing -index 1 $outward]
      set inward [lsort -real -increasing -index 1 $inward]
    } else {
      set outward [lsort -real -increasing -index 1 $outward]
      set inward [lsort -real -decreasing -index 1 $inward]
    }
    set chain {}
    foreach entry [concat $outward $inward] {
      lappend chain [lindex $entry 2]
    }

    set chain [end_on_reset_flop $chain $last_exclude]
    if {[llength $chain] > $max_length} {
      error "scan_stitch.tcl: chain of [llength $chain] flops is over $max_length"
    }

    # CONNECTIONS
    set index [lindex $ports $strip 1]
    set in_term [$block findBTerm "${in_port}\[$index\]"]
    set out_term [$block findBTerm "${out_port}\[$index\]"]
    set previous [$in_term getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "${in_port}\[$index\]"]
      $in_term connect $previous
    }
    set position 0
    foreach flop $chain {
      set scan_data [$flop findITerm SCD]
      if {[$scan_data getNet] ne "NULL"} {
        $scan_data disconnect
      }
      $scan_data connect $previous
      set previous [net_of [$flop findITerm Q] "scan_${index}_$position"]
      incr position
    }

    # The RTL ties the scan outputs low. The tie cell goes with its last load.
    set old [$out_term getNet]
    if {$old ne "NULL"} {
      $out_term disconnect
      if {[llength [$old getBTerms]] == 0} {
        set loads 0
        set ties {}
        foreach iterm [$old getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend ties [$iterm getInst]
          } else {
            incr loads
          }
        }
        if {$loads == 0} {
          foreach tie $ties {
            odb::dbInst_destroy $tie
          }
          odb::dbNet_destroy $old
        }
      }
    }
    $out_term connect $previous
    lappend report [format "%-16s %5d flops, first %s, last %s" "${out_port}\[$index\]" \
      [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  }
}

set chained 0
foreach flop $flops {
  if {[[$flop findITerm SCD] getNet] ne "NULL"} {
    incr chained
  }
}
if {$chained != [llength $flops]} {
  error "scan_stitch.tcl: [expr {[llength $flops] - $chained}] scan flops are on no chain"
}

set file [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $file [join $report "\n"]
close $file
puts [join $report "\n"]
