# TARGETS
set target_utilization 0.52
set utilization_tolerance 0.02
set min_aspect 1.2
set max_aspect 1.5
set max_channel 30.0
set max_pcs_distance 10.0

# PARTITION GEOMETRY
set core_margin_x 4.80
set core_margin_y 3.78
set pin_halo 20.0
set side_halo 10.0

foreach name {FIGURES_LEVEL FIGURES_DEF FIGURES_LEFS FIGURES_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FIGURES ERROR: $name is not set"
    exit 2
  }
}
set level $::env(FIGURES_LEVEL)
if {$level ni {pair top}} {
  puts "FIGURES ERROR: FIGURES_LEVEL is $level, not pair or top"
  exit 2
}
set level_name [dict get {pair partition top top} $level]
foreach file [concat $::env(FIGURES_LEFS) $::env(FIGURES_DEF) $::env(FIGURES_NETLIST)] {
  if {![file readable $file]} {
    puts "FIGURES ERROR: $file is missing"
    puts "Floorplan figures FAIL at the $level_name level: an input is missing"
    exit 2
  }
}

set misses 0
proc miss {text} {
  incr ::misses
  puts "MISS: $text"
}
proc pass {text} {
  puts "ok:   $text"
}
proc note {text} {
  puts "      $text"
}
proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}
proc um2 {value} {
  return [format %.0f [expr {$value / double($::dbu) / $::dbu}]]
}
proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# LAYOUT
foreach lef $::env(FIGURES_LEFS) {
  read_lef $lef
}
read_def $::env(FIGURES_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts "$level: $::env(FIGURES_DEF), die [um [$die dx]] x [um [$die dy]] um"

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}

# Area of the union of boxes {x0 y0 x1 y1}, strip by strip between their y edges.
proc union_area {boxes} {
  set edges {}
  foreach box $boxes {
    lappend edges [lindex $box 1] [lindex $box 3]
  }
  set edges [lsort -integer -unique $edges]
  set area 0.0
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set low [lindex $edges $i]
    set high [lindex $edges [expr {$i + 1}]]
    set spans {}
    foreach box $boxes {
      if {[lindex $box 1] <= $low && [lindex $box 3] >= $high} {
        lappend spans [list [lindex $box 0] [lindex $box 2]]
      }
    }
    set reach ""
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span left right
      if {$reach ne ""} {
        set left [expr {max($left, $reach)}]
      }
      if {$right > $left} {
        set area [expr {$area + ($right - $left) * double($high - $low)}]
        set reach $right
      }
    }
  }
  return $area
}

# Standard-cell area of a netlist's instances, macros left out. A cell that
# no LEF holds is a miss, because its area would go uncounted.
proc netlist_area {path} {
  set area 0.0
  set cells 0
  set unknown {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {![regexp {^\s*(\w+)\s+\S+\s*\($} $line -> cell_name]} {
      continue
    }
    set master [[ord::get_db] findMaster $cell_name]
    if {$master eq "NULL"} {
      if {$cell_name ni $unknown} {
        lappend unknown $cell_name
      }
      continue
    }
    if {[$master getType] ne "BLOCK"} {
      set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
      incr cells
    }
  }
  close $file
  if {[llength $unknown] > 0} {
    miss "cells of $path in no LEF: [lrange $unknown 0 9]"
  }
  if {$cells == 0} {
    miss "no standard cell found in $path"
  }
  return [list $area $cells]
}

# The die edge nearest to a box, and its distance.
proc nearest_edge {box} {
  set die $::die
  set distances [list \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set best ""
  foreach {edge distance} $distances {
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $edge $distance]
    }
  }
  return $best
}

proc pin_box {bterm} {
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    return ""
  }
  return [[lindex $pins 0] getBBox]
}

# Pins matching a pattern must lie on one edge, each group below the one
# before it, from north.
proc check_edge_order {edge groups} {
  set before $::misses
  set previous ""
  set previous_low ""
  set total 0
  foreach group $groups {
    set high ""
    set low ""
    set count 0
    foreach bterm [$::block getBTerms] {
      if {![regexp $group [$bterm getName]]} {
        continue
      }
      set box [pin_box $bterm]
      if {$box eq ""} {
        miss "[$bterm getName] has no pin shape"
        continue
      }
      incr count
      lassign [nearest_edge $box] pin_edge distance
      if {$pin_edge ne $edge || $distance != 0} {
        miss "[$bterm getName] is on the $pin_edge edge ([um $distance] um in), planned $edge"
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set high [expr {$high eq "" ? $y : max($high, $y)}]
      set low [expr {$low eq "" ? $y : min($low, $y)}]
    }
    if {$count == 0} {
      miss "no pin matches $group"
      continue
    }
    if {$previous ne "" && $high >= $previous_low} {
      miss "pins $group reach [um $high] um, above the lowest of $previous at [um $previous_low] um"
    }
    set previous $group
    set previous_low $low
    incr total $count
  }
  if {$::misses == $before} {
    pass "$total pins on the $edge edge, groups in order from north: [join $groups {, }]"
  }
}

# Every signal pin that no pattern names must lie on the given edge.
proc check_other_pins {edge patterns} {
  set count 0
  set wrong 0
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set named 0
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        set named 1
      }
    }
    if {$named} {
      continue
    }
    set box [pin_box $bterm]
    if {$box eq ""} {
      miss "$name has no pin shape"
      continue
    }
    lassign [nearest_edge $box] pin_edge distance
    if {$pin_edge ne $edge || $distance != 0} {
      if {$wrong < 5} {
        note "$name is on the $pin_edge edge ([um $distance] um in), planned $edge"
      }
      incr wrong
    } else {
      incr count
    }
  }
  if {$wrong > 0} {
    miss "$wrong other signal pins off the $edge edge"
  } elseif {$count == 0} {
    miss "no other signal pin on the $edge edge"
  } else {
    pass "$count other signal pins on the $edge edge"
  }
}

proc check_pcs_distance {pattern} {
  set farthest 0
  set count 0
  foreach bterm [$::block getBTerms] {
    if {![regexp $pattern [$bterm getName]]} {
      continue
    }
    set box [pin_box $bterm]
    if {$box eq ""} {
      continue
    }
    incr count
    set distance [lindex [nearest_edge $box] 1]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > $::max_pcs_distance * $::dbu} {
      miss "PCS pin [$bterm getName] is [um $distance] um from the die edge"
    }
  }
  if {$count == 0} {
    miss "no PCS pin matches $pattern"
  } elseif {$farthest <= $::max_pcs_distance * $::dbu} {
    pass "$count PCS pins within $::max_pcs_distance um of a die edge, the farthest [um $farthest] um"
  }
}

# ASPECT
set aspect [expr {[$die dx] / double([$die dy])}]
if {$aspect < $min_aspect || $aspect > $max_aspect} {
  miss [format "die aspect %.4f:1, outside %.1f:1 to %.1f:1" $aspect $min_aspect $max_aspect]
} else {
  pass [format "die aspect %.4f:1, die area %s um2" $aspect [um2 [expr {[$die dx] * double([$die dy])}]]]
}

# KEEP-OUTS
# Each macro's outline and the hard placement blockages as the layout holds
# them, and at the partition also the halos that the floorplan plans around
# each SRAM.
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
note "[expr {[llength $keepouts] - [llength $macros]}] hard placement blockages in the DEF"

if {$level eq "pair"} {
  set core_x0 [expr {[$die xMin] + round($core_margin_x * $dbu)}]
  set core_y0 [expr {[$die yMin] + round($core_margin_y * $dbu)}]
  set core_x1 [expr {[$die xMax] - round($core_margin_x * $dbu)}]
  set core_y1 [expr {[$die yMax] - round($core_margin_y * $dbu)}]

  # MACROS
  # The SRAM's pin edge is found from its placed signal pins, and takes the
  # wider halo.
  set halos {}
  set strip {}
  foreach inst $macros {
    set box [$inst getBBox]
    set sum_x 0.0
    set sum_y 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [llength [[$iterm getMTerm] getMPins]] == 0} {
        continue
      }
      set pin [$iterm getBBox]
      set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
      incr pins
    }
    if {$pins == 0} {
      miss "[$inst getName] has no signal pin"
      continue
    }
    set mean_x [expr {$sum_x / $pins}]
    set mean_y [expr {$sum_y / $pins}]
    set pin_edge ""
    set best ""
    foreach {edge distance} [list west [expr {$mean_x - [$box xMin]}] east [expr {[$box xMax] - $mean_x}] \
      south [expr {$mean_y - [$box yMin]}] north [expr {[$box yMax] - $mean_y}]] {
      if {$best eq "" || $distance < $best} {
        set best $distance
        set pin_edge $edge
      }
    }
    set grow [dict create west $side_halo east $side_halo south $side_halo north $side_halo]
    dict set grow $pin_edge $pin_halo
    set halo [list \
      [expr {max($core_x0, [$box xMin] - round([dict get $grow west] * $dbu))}] \
      [expr {max($core_y0, [$box yMin] - round([dict get $grow south] * $dbu))}] \
      [expr {min($core_x1, [$box xMax] + round([dict get $grow east] * $dbu))}] \
      [expr {min($core_y1, [$box yMax] + round([dict get $grow north] * $dbu))}]]
    lappend halos $halo
    lappend strip [list $inst [$box xMin] [$box yMin] [$inst getOrient] $pin_edge]
  }
  set keepouts [concat $keepouts $halos]

  # Egress a, egress b, ingress a, ingress b from the west, in one strip
  # centred between the north and south core edges, each pair's pin edges
  # facing across its pin channel.
  set plan {
    {u_a_egress R90 east}
    {u_b_egress R270 west}
    {u_a_ingress R90 east}
    {u_b_ingress R270 west}
  }
  set strip [lsort -integer -index 1 $strip]
  if {[llength $strip] != [llength $plan]} {
    miss "[llength $strip] SRAMs placed, [llength $plan] planned"
  } else {
    set before $misses
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    foreach placed $strip planned $plan {
      lassign $placed inst x y orient pin_edge
      lassign $planned prefix planned_orient planned_edge
      set name [$inst getName]
      if {![string match "${prefix}*" $name]} {
        miss "$name stands where $prefix is planned"
      } elseif {$orient ne $planned_orient} {
        miss "$name is $orient, planned $planned_orient"
      } elseif {$pin_edge ne $planned_edge} {
        miss "$name has its pins on its $pin_edge edge, planned $planned_edge"
      }
      set box [$inst getBBox]
      set centre_offset [expr {abs(([$box yMin] + [$box yMax]) - ($core_y0 + $core_y1)) / 2}]
      if {$y != [lindex $strip 0 2]} {
        miss "$name at y [um $y] um is out of the strip at [um [lindex $strip 0 2]] um"
      } elseif {$centre_offset > $row_height} {
        miss "$name is [um $centre_offset] um off the core's mid-height"
      }
    }
    if {$misses == $before} {
      pass "SRAMs in one strip at y [um [lindex $strip 0 2]] um, from the west: [join [lmap placed $strip {format %s/%s [[lindex $placed 0] getName] [lindex $placed 3]}] {, }]"
    }
  }

  # UTILIZATION
  # The synthesized standard cells and the spare cells against the core
  # outside the SRAMs and their halos. The spare cells are added in the
  # layout, so they are counted from the DEF.
  set free_area [expr {($core_x1 - $core_x0) * double($core_y1 - $core_y0) - [union_area $halos]}]
  lassign [netlist_area $::env(FIGURES_NETLIST)] synthesized_area synthesized_cells
  set spare_area 0.0
  set spare_cells 0
  set placed_area 0.0
  set twin_extra 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
      continue
    }
    set area [expr {[$master getWidth] * double([$master getHeight])}]
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
      incr spare_cells
    }
    if {![regexp {^sg13g2_(fill|decap)} [$master getName]]} {
      set placed_area [expr {$placed_area + $area}]
    }
  }
  if {$spare_cells == 0} {
    miss "no spare_* instance in the DEF"
  }
  set start [expr {($synthesized_area + $spare_area) / $free_area}]
  note "core [um [expr {$core_x1 - $core_x0}]] x [um [expr {$core_y1 - $core_y0}]] um, [um2 $free_area] um2 outside the SRAM halos"
  note "synthesized cells [um2 $synthesized_area] um2 ($synthesized_cells), spare cells [um2 $spare_area] um2 ($spare_cells), placed cells [um2 $placed_area] um2 ([format %.1f [expr {100 * $placed_area / $free_area}]]%)"
  if {abs($start - $target_utilization) > $utilization_tolerance} {
    miss [format "starting utilization %.1f%%, the target is %.0f%% +-%.0f%%" [expr {100 * $start}] \
      [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
  } else {
    pass [format "starting utilization %.1f%%" [expr {100 * $start}]]
  }

  # CHANNELS
  note "no partition at this level, so no channel between partitions"

  # PINS
  # PCS pins west with port a above port b, every other signal pin east.
  check_edge_order west {{^a_(rx|tx)_} {^b_(rx|tx)_}}
  check_other_pins east {{^[ab]_(rx|tx)_}}
  check_pcs_distance {^[ab]_(rx|tx)_}

  set signal_layer Metal5
  set supply_layer TopMetal1
} else {
  # MACROS
  # Port a stays north: the west pair R0, the east pair their mirror images.
  set plan {
    u_pair0 {west north R0}
    u_pair1 {west south R0}
    u_pair2 {east north MY}
    u_pair3 {east south MY}
  }
  set partitions {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "rmh_port_pair"} {
      lappend partitions $inst
    }
  }
  if {[llength $partitions] != 4} {
    miss "[llength $partitions] partitions, 4 planned"
  }
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set middle [dict create]
  foreach {name place} $plan {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      miss "no partition $name"
      continue
    }
    set box [$inst getBBox]
    dict set middle $name [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set before $misses
  foreach {name place} $plan {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    lassign $place side row orient
    set box [$inst getBBox]
    set placed_side [expr {[$box xMax] <= $centre_x ? "west" : ([$box xMin] >= $centre_x ? "east" : "centre")}]
    set partner [dict get {u_pair0 u_pair1 u_pair1 u_pair0 u_pair2 u_pair3 u_pair3 u_pair2} $name]
    set placed_row ""
    if {[dict exists $middle $partner]} {
      set placed_row [expr {[dict get $middle $name] > [dict get $middle $partner] ? "north" : "south"}]
    }
    if {[$inst getOrient] ne $orient} {
      miss "$name is [$inst getOrient], planned $orient"
    }
    if {$placed_side ne $side} {
      miss "$name lies $placed_side, planned $side"
    }
    if {$placed_row ne $row} {
      miss "$name is the $placed_row one of its side, planned $row"
    }
  }
  if {$misses == $before} {
    pass "partitions: [join [lmap {name place} $plan {format "%s %s" $name [join $place]}] {, }]"
  }

  # UTILIZATION
  # The top's own synthesized cells against all its rows and against the
  # rows of the centre column alone, reported only
  set column_left [$die xMin]
  set column_right [$die xMax]
  foreach inst $partitions {
    set box [$inst getBBox]
    if {[$box xMax] <= $centre_x} {
      set column_left [expr {max($column_left, [$box xMax])}]
    } elseif {[$box xMin] >= $centre_x} {
      set column_right [expr {min($column_right, [$box xMin])}]
    }
  }
  set row_area 0.0
  set column_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr {[$box dx] * double([$box dy])}]
    set row_area [expr {$row_area + $area}]
    if {[$box xMin] >= $column_left && [$box xMax] <= $column_right} {
      set column_area [expr {$column_area + $area}]
    }
  }
  lassign [netlist_area $::env(FIGURES_NETLIST)] synthesized_area synthesized_cells
  if {$row_area == 0 || $column_area == 0} {
    miss "the top has no rows in its centre column"
  } else {
    note [format "starting utilization of the top's rows %.1f%%: %s um2 of cells (%d) in %s um2 of rows" \
      [expr {100 * $synthesized_area / $row_area}] [um2 $synthesized_area] $synthesized_cells [um2 $row_area]]
    set column_start [expr {$synthesized_area / $column_area}]
    set text [format "starting utilization of the centre column's rows %.1f%%: %s um2 of rows from %s to %s um" \
      [expr {100 * $column_start}] [um2 $column_area] [um $column_left] [um $column_right]]
    # From release 3.0 on the column is sized for the target with the spare
    # cells, and judged.
    set judge [expr {[info exists ::env(FIGURES_JUDGE_COLUMN)] && $::env(FIGURES_JUDGE_COLUMN)}]
    if {$judge} {
      set spare_area 0.0
      foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
          set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
        }
      }
      if {$spare_area == 0} {
        miss "no spare_* instance in the DEF"
      }
      set column_start [expr {($synthesized_area + $spare_area) / $column_area}]
      set text [format "starting utilization of the centre column's rows %.1f%%: %s um2 of cells and %s um2 of spare cells in %s um2 of rows from %s to %s um" \
        [expr {100 * $column_start}] [um2 $synthesized_area] [um2 $spare_area] [um2 $column_area] [um $column_left] [um $column_right]]
    }
    if {!$judge} {
      note $text
    } elseif {abs($column_start - $target_utilization) > $utilization_tolerance} {
      miss [format "%s, the target is %.0f%% +-%.0f%%" $text [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
    } else {
      pass $text
    }
  }

  # CHANNELS
  # A gap between two partitions, or between a partition and the die edge,
  # that holds no row and no cell is a plain channel.
  proc gap_contents {x0 y0 x1 y1} {
    set contents 0
    foreach row [$::block getRows] {
      if {[overlaps [$row getBBox] $x0 $y0 $x1 $y1]} {
        incr contents
      }
    }
    foreach inst [$::block getInsts] {
      if {[[$inst getMaster] getType] ne "BLOCK" && [overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
        incr contents
      }
    }
    return $contents
  }
  proc judge_gap {label width x0 y0 x1 y1} {
    if {$width <= 0} {
      return
    }
    set contents [gap_contents $x0 $y0 $x1 $y1]
    if {$contents > 0} {
      note "$label: [um $width] um, holding $contents rows and cells"
    } elseif {$width > $::max_channel * $::dbu} {
      miss "plain channel $label is [um $width] um"
    } else {
      pass "plain channel $label, [um $width] um"
    }
  }
  set gaps {}
  foreach first $partitions {
    foreach second $partitions {
      if {[string compare [$first getName] [$second getName]] >= 0} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
      set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
      set label "between [$first getName] and [$second getName]"
      if {$overlap_x > 0} {
        set y0 [expr {min([$a yMax], [$b yMax])}]
        set y1 [expr {max([$a yMin], [$b yMin])}]
        judge_gap $label [expr {$y1 - $y0}] [expr {max([$a xMin], [$b xMin])}] $y0 [expr {min([$a xMax], [$b xMax])}] $y1
      } elseif {$overlap_y > 0} {
        set x0 [expr {min([$a xMax], [$b xMax])}]
        set x1 [expr {max([$a xMin], [$b xMin])}]
        judge_gap $label [expr {$x1 - $x0}] $x0 [expr {max([$a yMin], [$b yMin])}] $x1 [expr {min([$a yMax], [$b yMax])}]
      }
    }
  }
  # A gap to the die edge counts only where no other partition stands in it.
  foreach inst $partitions {
    set box [$inst getBBox]
    set sides [list \
      west [expr {[$box xMin] - [$die xMin]}] [list [$die xMin] [$box yMin] [$box xMin] [$box yMax]] \
      east [expr {[$die xMax] - [$box xMax]}] [list [$box xMax] [$box yMin] [$die xMax] [$box yMax]] \
      south [expr {[$box yMin] - [$die yMin]}] [list [$box xMin] [$die yMin] [$box xMax] [$box yMin]] \
      north [expr {[$die yMax] - [$box yMax]}] [list [$box xMin] [$box yMax] [$box xMax] [$die yMax]]]
    foreach {edge width region} $sides {
      set open 1
      foreach other $partitions {
        if {$other ne $inst && [overlaps [$other getBBox] {*}$region]} {
          set open 0
        }
      }
      if {$open} {
        judge_gap "between [$inst getName] and the $edge edge" $width {*}$region
      }
    }
  }

  # PINS
  # Ports 0 to 3 west and 4 to 7 east, each in port order from north, and
  # every other signal pin on the south edge.
  set west {}
  set east {}
  for {set port 0} {$port < 4} {incr port} {
    lappend west "^(rx|tx)${port}_"
    lappend east "^(rx|tx)[expr {$port + 4}]_"
  }
  check_edge_order west $west
  check_edge_order east $east
  check_other_pins south {{^(rx|tx)[0-7]_}}
  check_pcs_distance {^(rx|tx)[0-7]_}

  # The partitions' own PCS pins
  set farthest 0
  foreach inst $partitions {
    foreach iterm [$inst getITerms] {
      if {[regexp {^[ab]_(rx|tx)_} [[$iterm getMTerm] getName]]} {
        set farthest [expr {max($farthest, [lindex [nearest_edge [$iterm getBBox]] 1])}]
      }
    }
  }
  # From release 3.0 on they are judged against the same distance.
  set text "the partitions' PCS pins lie up to [um $farthest] um from a die edge"
  if {![info exists ::env(FIGURES_JUDGE_PARTITION_PCS)] || !$::env(FIGURES_JUDGE_PARTITION_PCS)} {
    note $text
  } elseif {$farthest > $max_pcs_distance * $dbu} {
    miss "$text, over $max_pcs_distance um"
  } else {
    pass $text
  }

  set signal_layer TopMetal1
  set supply_layer TopMetal2
}

# CELLS IN KEEP-OUTS
set intruders 0
set intruding_fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    if {[overlaps $box {*}$keepout]} {
      if {$intruders < 5} {
        note "[$inst getName] ([$master getName]) at ([um [$box xMin]], [um [$box yMin]]) is inside a keep-out"
      }
      incr intruders
      if {[regexp {^sg13g2_(fill|decap)} [$master getName]]} {
        incr intruding_fill
      }
      break
    }
  }
}
if {[llength $macros] == 0} {
  miss "no macro, so no keep-out to judge"
} elseif {$intruders > 0} {
  miss "$intruders cells inside a keep-out, $intruding_fill of them fill"
} else {
  pass "no cell inside the [llength $keepouts] keep-outs"
}

# ROUTING LAYERS
# Signal wires are read from the DEF's NETS section, since the database
# gives no layer for a routed net's segments.
set signal_level [[$tech findLayer $signal_layer] getRoutingLevel]
set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
set highest ""
set highest_net ""
set above 0
set segments 0
set unread {}
set def [open $::env(FIGURES_DEF)]
set in_nets 0
set net_name ""
while {[gets $def line] >= 0} {
  if {!$in_nets} {
    if {[regexp {^NETS } $line]} {
      set in_nets 1
    }
    continue
  }
  if {[regexp {^END NETS} $line]} {
    break
  }
  regexp {^\s*-\s+(\S+)} $line -> net_name
  foreach {match layer_name} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)} $line] {
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
      if {[llength $unread] < 5} {
        lappend unread "$net_name: $layer_name"
      }
      continue
    }
    incr segments
    set routing_level [$layer getRoutingLevel]
    if {$highest eq "" || $routing_level > [[$tech findLayer $highest] getRoutingLevel]} {
      set highest $layer_name
      set highest_net $net_name
    }
    if {$routing_level > $signal_level} {
      incr above
    }
  }
}
close $def
if {[llength $unread] > 0} {
  miss "unread layers in the NETS section: [join $unread {, }]"
}
if {$segments == 0} {
  miss "no routed signal wire in the DEF"
} elseif {$above > 0} {
  miss "$above signal wire segments above $signal_layer, the highest on $highest ($highest_net)"
} else {
  pass "$segments signal wire segments, the highest on $highest"
}

# Supply pins must reach the planned layer, and no supply pin or wire may
# lie above it. Shapes on lower layers, such as rail ends at the die edge,
# are listed only.
set pin_misses 0
set supply_layers [dict create]
set supply_nets [dict create]
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  if {$supply} {
    dict set supply_nets [[$bterm getNet] getName] 0
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set routing_level [$layer getRoutingLevel]
      if {$supply} {
        dict incr supply_layers [$layer getName]
        if {[$layer getName] eq $supply_layer} {
          dict set supply_nets [[$bterm getNet] getName] 1
        } elseif {$routing_level > $supply_level} {
          incr pin_misses
          note "supply pin [$bterm getName] on [$layer getName], above $supply_layer"
        }
      } elseif {$routing_level > $signal_level} {
        incr pin_misses
        note "pin [$bterm getName] on [$layer getName], above $signal_layer"
      }
    }
  }
}
dict for {net reached} $supply_nets {
  if {!$reached} {
    incr pin_misses
    note "supply net $net has no pin on $supply_layer"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $supply_level} {
        incr pin_misses
        note "supply wire of [$net getName] on [[$box getTechLayer] getName], above $supply_layer"
        break
      }
    }
  }
}
if {[dict size $supply_nets] == 0} {
  miss "no supply pin"
} elseif {$pin_misses > 0} {
  miss "$pin_misses pins, supply nets or supply wires on the wrong layer"
} else {
  pass "signal pins up to $signal_layer, supply pins of [join [dict keys $supply_nets] { and }] on $supply_layer\
 (pin shapes by layer: [join [lmap {name count} $supply_layers {format "%s %d" $name $count}] {, }])"
}

# VERDICT
if {$misses > 0} {
  puts "Floorplan figures FAIL at the $level_name level: $misses misses"
  exit 1
}
puts "Floorplan figures PASS at the $level_name level"
