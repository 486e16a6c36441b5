# Spare groups placed after global placement, for the legalizer to settle:
# cells named spare_GROUP_KINDn around each {name x y} centre, inputs on the
# group's own ties (RESET_B and SET_B high, the rest low, eight loads a tie).
# Logic spares, ties and tie nets are dont_touch so that repair leaves them
# alone; flops are not, since a dont_touch flop stops the tree builder.
proc place_spare_groups {groups contents} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set core [$block getCoreArea]
  set high_pins {RESET_B SET_B}
  set max_fanout 8
  set tie_high [[ord::get_db] findMaster sg13g2_tiehi]
  set tie_low [[ord::get_db] findMaster sg13g2_tielo]
  set count 0
  set held {}
  set tie_nets {}
  foreach group $groups {
    lassign $group gname gx gy
    if {![regexp {^[A-Za-z0-9]+$} $gname]} {
      error "spare_groups.tcl: group name '$gname' is not letters and digits"
    }
    set prefix "spare_${gname}_"
    set cells {}
    set low {}
    set high {}
    foreach kind $contents {
      lassign $kind name cell number
      set master [[ord::get_db] findMaster $cell]
      if {$master eq "NULL"} {
        error "spare_groups.tcl: no cell $cell in the kit"
      }
      for {set n 0} {$n < $number} {incr n} {
        set inst_name "$prefix$name$n"
        if {[$block findInst $inst_name] ne "NULL"} {
          error "spare_groups.tcl: $inst_name is already in the design"
        }
        set inst [odb::dbInst_create $block $master $inst_name]
        lappend cells $inst
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
            continue
          }
          if {[$mterm getName] in $high_pins} {
            lappend high [list $inst [$mterm getName]]
          } else {
            lappend low [list $inst [$mterm getName]]
          }
        }
      }
    }
    foreach {kind master loads} [list tiehi $tie_high $high tielo $tie_low $low] {
      set ties [expr {max(1, ([llength $loads] + $max_fanout - 1) / $max_fanout)}]
      for {set n 0} {$n < $ties} {incr n} {
        set inst [odb::dbInst_create $block $master "$prefix$kind$n"]
        lappend cells $inst
        set net [odb::dbNet_create $block "$prefix${kind}${n}_net"]
        $net setSigType SIGNAL
        lappend tie_nets $net
        foreach mterm [$master getMTerms] {
          if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            [$inst findITerm [$mterm getName]] connect $net
          }
        }
        set first [expr {$n * [llength $loads] / $ties}]
        set last [expr {($n + 1) * [llength $loads] / $ties - 1}]
        foreach load [lrange $loads $first $last] {
          lassign $load load_inst pin
          [$load_inst findITerm $pin] connect $net
        }
      }
    }
    # Two rows of cells side by side, centred on the group's centre
    set half [expr {([llength $cells] + 1) / 2}]
    set rows [list [lrange $cells 0 [expr {$half - 1}]] [lrange $cells $half end]]
    set y [expr {round($gy * $dbu) - $row_height}]
    set y [expr {(($y - [$core yMin]) / $row_height) * $row_height + [$core yMin]}]
    foreach row $rows {
      set width 0
      foreach inst $row {
        incr width [[$inst getMaster] getWidth]
      }
      set x [expr {round($gx * $dbu) - $width / 2}]
      foreach inst $row {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
        if {![[$inst getMaster] isSequential]} {
          lappend held $inst
        }
        incr count
      }
      incr y $row_height
    }
  }
  global_connect
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  puts "spare_groups.tcl: [llength $groups] groups, $count cells with their ties"
}
