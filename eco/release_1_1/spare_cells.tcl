# SPARE CELLS

namespace eval spare_cells_impl {
  variable spans {}
  variable prefixes {}
  variable wire_cost 0
}

proc spare_cells_impl::option {options name default} {
  if {[dict exists $options $name]} {
    return [dict get $options $name]
  }
  return $default
}

proc spare_cells_impl::master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "spare_cells: no cell $name in the kit"
  }
  return $found
}

# Input and output signal pins of a master
proc spare_cells_impl::pins {master direction} {
  set found {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq $direction} {
      lappend found [$mterm getName]
    }
  }
  return $found
}

proc spare_cells_impl::is_fill {master patterns} {
  if {[llength $patterns] == 0} {
    return [expr {[$master getType] eq "CORE_SPACER"}]
  }
  set name [$master getName]
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Free space: runs of abutting fill cells in each row, {x0 x1 {fill starts}}
# in database units, keyed by the row's index.
proc spare_cells_impl::fill_runs {block patterns} {
  # Rows by their y; a row cut by macros is several rows at one y
  set rows [dict create]
  set all_rows [$block getRows]
  set index 0
  foreach row $all_rows {
    lassign [$row getOrigin] x y
    set end [expr {$x + [$row getSiteCount] * [[$row getSite] getWidth]}]
    dict lappend rows $y [list $index $row $x $end]
    incr index
  }
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {![is_fill [$inst getMaster] $patterns] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {![dict exists $rows $y]} {
      continue
    }
    set x1 [expr {$x + [[$inst getMaster] getWidth]}]
    foreach entry [dict get $rows $y] {
      lassign $entry index row row_x0 row_x1
      if {$x >= $row_x0 && $x1 <= $row_x1} {
        dict lappend cells $index [list $x $x1]
        break
      }
    }
  }
  set runs [dict create]
  dict for {index list} $cells {
    set row_runs {}
    set run {}
    foreach cell [lsort -integer -index 0 $list] {
      lassign $cell x0 x1
      if {[llength $run] > 0 && [lindex $run 1] == $x0} {
        lset run 1 $x1
        lset run 2 [concat [lindex $run 2] [list $x0]]
      } else {
        if {[llength $run] > 0} {
          lappend row_runs $run
        }
        set run [list $x0 $x1 [list $x0]]
      }
    }
    lappend row_runs $run
    dict set runs $index [list [lindex $all_rows $index] $row_runs]
  }
  return $runs
}

# Fill cells that [x, x + width) covers, of the run's fill starts
proc spare_cells_impl::covered {starts x1 x width} {
  set count 0
  foreach start $starts end [concat [lrange $starts 1 end] [list $x1]] {
    if {$start < $x + $width && $end > $x} {
      incr count
    }
  }
  return $count
}

# Old wires over the rows: for each row that a wire or via on one of the
# given layers crosses, the x spans that it covers, in database units
proc spare_cells_impl::wire_spans {block layers} {
  variable spans
  variable prefixes
  set spans [dict create]
  set prefixes [dict create]
  if {[llength $layers] == 0} {
    return
  }
  set rows {}
  set index 0
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    lappend rows [list $y [expr {$y + [[$row getSite] getHeight]}] $index]
    incr index
  }
  set rows [lsort -integer -index 0 $rows]
  set row_ys [lmap row $rows {lindex $row 0}]
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || ([[$via getBottomLayer] getName] ni $layers && [[$via getTopLayer] getName] ni $layers)} {
          continue
        }
      } elseif {[[$shape getTechLayer] getName] ni $layers} {
        continue
      }
      set y0 [$shape yMin]
      set y1 [$shape yMax]
      # Rows whose span meets [y0, y1)
      set first [expr {max(0, [lsearch -integer -sorted -bisect $row_ys $y0])}]
      while {$first > 0 && [lindex $row_ys [expr {$first - 1}]] == [lindex $row_ys $first]} {
        incr first -1
      }
      for {set i $first} {$i < [llength $rows]} {incr i} {
        lassign [lindex $rows $i] ry0 ry1 index
        if {$ry0 >= $y1} {
          break
        }
        if {$ry1 > $y0} {
          dict lappend spans $index [list [$shape xMin] [$shape xMax]]
        }
      }
    }
  }
}

# Sites of a row under old wires, as a running count from the row's origin
proc spare_cells_impl::wired_prefix {row index} {
  variable spans
  variable prefixes
  if {[dict exists $prefixes $index]} {
    return [dict get $prefixes $index]
  }
  set origin [lindex [$row getOrigin] 0]
  set site [[$row getSite] getWidth]
  set count [$row getSiteCount]
  set marks [lrepeat $count 0]
  if {[dict exists $spans $index]} {
    foreach span [dict get $spans $index] {
      lassign $span x0 x1
      if {$x1 <= $origin || $x0 >= $origin + $count * $site} {
        continue
      }
      set first [expr {max(0, ($x0 - $origin) / $site)}]
      set last [expr {min($count - 1, ($x1 - 1 - $origin) / $site)}]
      for {set i $first} {$i <= $last} {incr i} {
        lset marks $i 1
      }
    }
  }
  set prefix [list 0]
  set total 0
  foreach mark $marks {
    incr total $mark
    lappend prefix $total
  }
  dict set prefixes $index $prefix
  return $prefix
}

# The left edge in [x0, x1 - width], on the row's sites, that leaves no gap
# of a single site on either side and costs least: its distance from the
# centre, plus eight sites (the widest fill cell) for each fill cell that it
# covers, so that few fill cells are cut, plus wire_cost for each site under
# an old wire, so that the router seldom has to move one for the new pins.
# Returns {x cost} or "".
proc spare_cells_impl::best_x {row index x0 x1 starts width centre reach wire_cost} {
  set site [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set prefix [wired_prefix $row $index]
  set best ""
  set ideal [expr {$centre - $width / 2.0}]
  set low [expr {max($x0, $x0 + int(ceil(($ideal - $reach - $x0) / double($site))) * $site)}]
  set high [expr {min($x1 - $width, $ideal + $reach)}]
  for {set candidate $low} {$candidate <= $high} {incr candidate $site} {
    set left [expr {$candidate - $x0}]
    set right [expr {$x1 - $candidate - $width}]
    if {$left == $site || $right == $site} {
      continue
    }
    set first [expr {($candidate - $origin) / $site}]
    set wired [expr {[lindex $prefix [expr {$first + $width / $site}]] - [lindex $prefix $first]}]
    set cost [expr {abs($candidate - $ideal) + 8 * $site * [covered $starts $x1 $candidate $width] + $wire_cost * $wired}]
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $candidate $cost]
    }
  }
  return $best
}

# Places one cell of width w nearest to (cx, cy) within reach, in the runs;
# returns {row index, x} and shortens the run it took from.
proc spare_cells_impl::take_site {runs_var width cx cy reach} {
  upvar $runs_var runs
  variable wire_cost
  set best ""
  dict for {index entry} $runs {
    lassign $entry row row_runs
    lassign [$row getOrigin] - y
    set site [[$row getSite] getWidth]
    set height [[$row getSite] getHeight]
    set dy [expr {abs($y + $height / 2.0 - $cy)}]
    if {$dy > $reach || ($best ne "" && $dy >= [lindex $best 0])} {
      continue
    }
    set position 0
    foreach run $row_runs {
      lassign $run x0 x1 starts
      if {$x1 - $x0 >= $width && $x1 > $cx - $reach && $x0 < $cx + $reach} {
        set fit [best_x $row $index $x0 $x1 $starts $width $cx $reach $wire_cost]
        if {$fit ne ""} {
          lassign $fit x x_cost
          set distance [expr {$dy + abs($x + $width / 2.0 - $cx)}]
          set cost [expr {$dy + $x_cost}]
          if {$distance <= $reach && ($best eq "" || $cost < [lindex $best 0])} {
            set best [list $cost $index $position $x]
          }
        }
      }
      incr position
    }
  }
  if {$best eq ""} {
    return ""
  }
  lassign $best cost index position x
  lassign [dict get $runs $index] row row_runs
  lassign [lindex $row_runs $position] x0 x1 starts
  set left {}
  set right [list [expr {$x + $width}]]
  foreach start $starts {
    if {$start < $x} {
      lappend left $start
    } elseif {$start > $x + $width} {
      lappend right $start
    }
  }
  set pieces {}
  if {$x > $x0} {
    lappend pieces [list $x0 $x $left]
  }
  if {$x + $width < $x1} {
    lappend pieces [list [expr {$x + $width}] $x1 $right]
  }
  set row_runs [lreplace $row_runs $position $position {*}$pieces]
  dict set runs $index [list $row $row_runs]
  return [list $row $x]
}

proc spare_cells_impl::create {block master name row x} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [lindex [$row getOrigin] 1]
  $inst setPlacementStatus PLACED
  return $inst
}

proc spare_cells_impl::overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# Places a group's cells ({name master width}, widest first) around
# (cx, cy); returns {cx cy {{row x} ...}} and takes their sites from the
# runs, or "" and leaves the runs as they were.
proc spare_cells_impl::fit_group {runs_var order cx cy reach} {
  upvar $runs_var runs
  set trial $runs
  set spots {}
  foreach entry $order {
    set spot [take_site trial [lindex $entry 2] $cx $cy $reach]
    if {$spot eq ""} {
      return ""
    }
    lappend spots $spot
  }
  set runs $trial
  return [list $cx $cy $spots]
}

# The centre nearest (cx, cy), within snap along x and y, around which the
# whole group fits: candidates on a grid of row heights across the rows and
# of ten sites along them, nearest first, tried only where enough runs for
# the group's widest cells lie within reach.
proc spare_cells_impl::snap_group {runs_var order cx cy reach snap} {
  upvar $runs_var runs
  set widest [lindex $order 0 2]
  set needed 0
  foreach entry $order {
    if {[lindex $entry 2] == $widest} {
      incr needed
    }
  }
  set wide {}
  set step_y 0
  set step_x 0
  dict for {index entry} $runs {
    lassign $entry row row_runs
    set step_y [[$row getSite] getHeight]
    set step_x [expr {10 * [[$row getSite] getWidth]}]
    set y [expr {[lindex [$row getOrigin] 1] + $step_y / 2.0}]
    foreach run $row_runs {
      lassign $run x0 x1
      set slots [expr {($x1 - $x0) / $widest}]
      if {$slots > 0} {
        lappend wide [list $x0 $x1 $y $slots]
      }
    }
  }
  if {$step_y == 0} {
    return ""
  }
  set candidates {}
  for {set dy [expr {-int($snap / $step_y) * $step_y}]} {$dy <= $snap} {incr dy $step_y} {
    for {set dx [expr {-int($snap / $step_x) * $step_x}]} {$dx <= $snap} {incr dx $step_x} {
      lappend candidates [list [expr {abs($dx) + abs($dy)}] [expr {$cx + $dx}] [expr {$cy + $dy}]]
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate - x y
    set slots 0
    foreach run $wide {
      lassign $run x0 x1 ry count
      set near [expr {max($x0 + $widest / 2.0, min($x1 - $widest / 2.0, $x))}]
      if {abs($ry - $y) + abs($near - $x) <= $reach} {
        incr slots $count
      }
    }
    if {$slots < $needed} {
      continue
    }
    set fit [fit_group runs $order $x $y $reach]
    if {$fit ne ""} {
      return $fit
    }
  }
  return ""
}

# Groups are {name x_um y_um}, the name letters and digits only, so that an
# instance name spare_<group>_<kind><n> gives its group back. Contents are
# {kind master count}. Options and defaults: -fill_masters (every
# CORE_SPACER), -tie_high sg13g2_tiehi, -tie_low sg13g2_tielo, -high_pins
# {RESET_B SET_B}, -max_fanout 8, -reach 40 (um from the centre, x plus y),
# -avoid_layers (the second routing layer), -wire_cost 2 (um a site under an
# old wire costs), -snap 0 (um a centre may move where a group does not
# fit), -dont_touch_flops 0.
# Returns a dict of cells, nets, fill (names taken out), groups and centres.
proc spare_cells {groups contents args} {
  if {[llength $args] % 2 != 0} {
    error "spare_cells: options go in pairs"
  }
  set options [dict create {*}$args]
  foreach name [dict keys $options] {
    if {$name ni {-fill_masters -tie_high -tie_low -high_pins -max_fanout -reach -snap -avoid_layers -wire_cost -dont_touch_flops}} {
      error "spare_cells: unknown option $name"
    }
  }
  set fill_patterns [spare_cells_impl::option $options -fill_masters {}]
  set tie_high [spare_cells_impl::master [spare_cells_impl::option $options -tie_high sg13g2_tiehi]]
  set tie_low [spare_cells_impl::master [spare_cells_impl::option $options -tie_low sg13g2_tielo]]
  set high_pins [spare_cells_impl::option $options -high_pins {RESET_B SET_B}]
  set max_fanout [spare_cells_impl::option $options -max_fanout 8]
  set dont_touch_flops [spare_cells_impl::option $options -dont_touch_flops 0]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {[spare_cells_impl::option $options -reach 40] * $dbu}]
  set snap [expr {[spare_cells_impl::option $options -snap 0] * $dbu}]
  set tech [ord::get_db_tech]
  set second ""
  foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] == 2} {
      set second [$layer getName]
    }
  }
  set avoid [spare_cells_impl::option $options -avoid_layers $second]
  set spare_cells_impl::wire_cost [expr {[spare_cells_impl::option $options -wire_cost 2] * $dbu}]
  set centres [dict create]

  foreach group $groups {
    if {![regexp {^[A-Za-z0-9]+$} [lindex $group 0]]} {
      error "spare_cells: group name '[lindex $group 0]' is not letters and digits"
    }
  }
  foreach kind $contents {
    lassign $kind name cell count
    if {![regexp {^[a-z0-9]+$} $name] || ![string is integer -strict $count]} {
      error "spare_cells: contents entry '$kind' is not {kind master count}"
    }
    spare_cells_impl::master $cell
  }

  # Every cell's place, to prove that none but the spares and the fill under
  # them changed
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] "[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
  }
  set runs [spare_cells_impl::fill_runs $block $fill_patterns]
  spare_cells_impl::wire_spans $block $avoid

  set new_cells {}
  set new_nets {}
  set removed [dict create]
  set members [dict create]
  foreach group $groups {
    lassign $group gname gx gy
    set cx [expr {$gx * $dbu}]
    set cy [expr {$gy * $dbu}]
    set prefix "spare_${gname}_"

    # The group's cells and the constant on each input
    set cells {}
    set low {}
    set high {}
    foreach kind $contents {
      lassign $kind name cell count
      set master [spare_cells_impl::master $cell]
      for {set n 0} {$n < $count} {incr n} {
        set inst_name "$prefix$name$n"
        if {[$block findInst $inst_name] ne "NULL"} {
          error "spare_cells: $inst_name is already in the design"
        }
        lappend cells [list $inst_name $master]
        foreach pin [spare_cells_impl::pins $master INPUT] {
          if {$pin in $high_pins} {
            lappend high [list $inst_name $pin]
          } else {
            lappend low [list $inst_name $pin]
          }
        }
      }
    }
    # The logic cells, widest first, each into the free sites nearest the
    # centre, or nearest a centre moved by up to -snap where the whole group
    # fits in its reach
    set order {}
    foreach entry $cells {
      lappend order [list {*}$entry [[lindex $entry 1] getWidth]]
    }
    set order [lsort -integer -decreasing -index 2 $order]
    set fit [spare_cells_impl::fit_group runs $order $cx $cy $reach]
    if {$fit eq "" && $snap > 0} {
      set fit [spare_cells_impl::snap_group runs $order $cx $cy $reach $snap]
    }
    if {$fit eq ""} {
      error "spare_cells: group $gname does not fit within [expr {$reach / $dbu}] um of ($gx, $gy)[expr {$snap > 0 ? " or of any centre within [expr {$snap / $dbu}] um of it" : ""}]"
    }
    lassign $fit cx cy spots
    puts [format "SPARES: group %s at (%.2f, %.2f) um, planned (%s, %s)" $gname [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] $gx $gy]
    dict set centres $gname [list [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
    set where [dict create]
    foreach entry $order spot $spots {
      lassign $entry inst_name master width
      lassign $spot row x
      set y [lindex [$row getOrigin] 1]
      spare_cells_impl::create $block $master $inst_name $row $x
      dict set where $inst_name [list [expr {$x + $width / 2.0}] [expr {$y + [$master getHeight] / 2.0}]]
      lappend new_cells $inst_name
      dict lappend members $gname $inst_name
    }

    # Tie cells: the inputs of each constant, in order of place, shared out
    # evenly over as few ties as the fanout allows; each tie goes nearest to
    # the cells that it drives, so that its net stays short.
    foreach {kind master list} [list tiehi $tie_high $high tielo $tie_low $low] {
      set sorted {}
      foreach load $list {
        lassign [dict get $where [lindex $load 0]] x y
        lappend sorted [list {*}$load $x $y]
      }
      set sorted [lsort -real -index 3 [lsort -real -index 2 $sorted]]
      set count [expr {max(1, ([llength $sorted] + $max_fanout - 1) / $max_fanout)}]
      for {set n 0} {$n < $count} {incr n} {
        set share [lrange $sorted [expr {$n * [llength $sorted] / $count}] [expr {($n + 1) * [llength $sorted] / $count - 1}]]
        set tx $cx
        set ty $cy
        if {[llength $share] > 0} {
          set tx [expr {[tcl::mathop::+ {*}[lmap load $share {lindex $load 2}]] / [llength $share]}]
          set ty [expr {[tcl::mathop::+ {*}[lmap load $share {lindex $load 3}]] / [llength $share]}]
        }
        set inst_name "$prefix$kind$n"
        set spot [spare_cells_impl::take_site runs [$master getWidth] $tx $ty $reach]
        if {$spot eq ""} {
          set spot [spare_cells_impl::take_site runs [$master getWidth] $cx $cy $reach]
        }
        if {$spot eq ""} {
          error "spare_cells: no free site for $inst_name within [expr {$reach / $dbu}] um of its group's centre"
        }
        set inst [spare_cells_impl::create $block $master $inst_name {*}$spot]
        lappend new_cells $inst_name
        dict lappend members $gname $inst_name
        set net [odb::dbNet_create $block "${inst_name}_net"]
        $net setSigType SIGNAL
        [$inst findITerm [spare_cells_impl::pins $master OUTPUT]] connect $net
        foreach load $share {
          lassign $load load_name pin
          [[$block findInst $load_name] findITerm $pin] connect $net
        }
        lappend new_nets [$net getName]
      }
    }
  }

  # Fill under any spare goes; it is found by place, so that only what the
  # new cells cover is taken.
  set spare_boxes {}
  foreach inst_name $new_cells {
    lappend spare_boxes [[$block findInst $inst_name] getBBox]
  }
  foreach inst [$block getInsts] {
    if {![spare_cells_impl::is_fill [$inst getMaster] $fill_patterns]} {
      continue
    }
    set box [$inst getBBox]
    foreach spare $spare_boxes {
      if {[spare_cells_impl::overlaps $box $spare]} {
        dict set removed [$inst getName] $inst
        break
      }
    }
  }
  dict for {name inst} $removed {
    odb::dbInst_destroy $inst
  }

  # Legalize with every other cell locked; the spares are on free sites
  # already, so nothing should move.
  set spares [dict create]
  foreach inst_name $new_cells {
    dict set spares $inst_name 1
  }
  set states {}
  foreach inst [$block getInsts] {
    if {![dict exists $spares [$inst getName]] && [$inst getPlacementStatus] in {PLACED FIRM}} {
      lappend states $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  set chosen [dict create]
  foreach inst_name $new_cells {
    dict set chosen $inst_name [[$block findInst $inst_name] getLocation]
  }
  detailed_placement
  foreach {inst state} $states {
    $inst setPlacementStatus $state
  }
  global_connect
  check_placement -verbose

  # Nothing but the spares may have moved, and they should stay where they
  # were put
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $spares $name]} {
      if {[$inst getLocation] ne [dict get $chosen $name]} {
        puts "spare_cells: legalization moved $name from [dict get $chosen $name] to [$inst getLocation]"
      }
      continue
    }
    if {[dict get $before $name] ne "[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"} {
      lappend moved $name
    }
  }
  if {[llength $moved] > 0} {
    error "spare_cells: [llength $moved] old cells moved, first [lrange $moved 0 4]"
  }

  # Spare logic and ties keep their place and wiring through later repairs;
  # flops only on request, since a dont_touch flop stops the tree builder.
  foreach inst_name $new_cells {
    set inst [$block findInst $inst_name]
    if {$dont_touch_flops || ![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net_name $new_nets {
    [$block findNet $net_name] setDoNotTouch 1
  }

  set fill_names [lsort [dict keys $removed]]
  puts [format "SPARES: %d groups, %d cells, %d tie nets, %d fill cells taken out" \
          [llength $groups] [llength $new_cells] [llength $new_nets] [llength $fill_names]]
  return [dict create cells $new_cells nets $new_nets fill $fill_names groups $members centres $centres]
}
