# TARGETS
set target_utilization 0.52
set utilization_tolerance 0.02
set max_channel 30.0
set min_aspect 1.2
set max_aspect 1.5

foreach name {FIGURES_LEVEL FIGURES_DEF FIGURES_LEFS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FIGURES ERROR: $name is not set"
    exit 2
  }
}
set level $::env(FIGURES_LEVEL)
set inputs [concat $::env(FIGURES_LEFS) $::env(FIGURES_DEF)]
if {$level eq "pair"} {
  lappend inputs $::env(FIGURES_NETLIST) $::env(FIGURES_CONFIG)
}
foreach file $inputs {
  if {![file readable $file]} {
    puts "FIGURES ERROR: $file is missing"
    exit 2
  }
}

set misses 0
proc miss {text} {
  incr ::misses
  puts "MISS: $text"
}
proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

foreach lef $::env(FIGURES_LEFS) {
  read_lef $lef
}
read_def $::env(FIGURES_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts "$level: $::env(FIGURES_DEF), die [um [$die dx]] x [um [$die dy]] um"

# Pin centre and the die edge that the pin touches.
proc pin_place {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die $::die
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } else {
    set edge inside
  }
  return [list $edge $x $y]
}

# Groups of pins, each on one edge and in order from north, as
# {edge {group ...}}. A group is a glob pattern.
proc check_order {edge groups} {
  set before $::misses
  set previous ""
  set previous_low ""
  foreach group $groups {
    set high ""
    set low ""
    set count 0
    foreach bterm [$::block getBTerms] {
      if {![string match $group [$bterm getName]]} {
        continue
      }
      incr count
      lassign [pin_place $bterm] pin_edge x y
      if {$pin_edge ne $edge} {
        miss "[$bterm getName] is on the $pin_edge edge, planned $edge"
      }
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
  }
  if {$::misses == $before} {
    puts "ok:   [join $groups {, }] on the $edge edge, in order from north"
  }
}

if {$level eq "pair"} {
  # UTILIZATION
  # As the partition's floorplan check computes it: the synthesized standard
  # cells against the core outside the SRAMs and their halos.
  set settings [dict create]
  set config [open $::env(FIGURES_CONFIG)]
  foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $config
  set margin_x [expr {round([dict get $settings CORE_MARGIN_X] * $dbu)}]
  set margin_y [expr {round([dict get $settings CORE_MARGIN_Y] * $dbu)}]
  set core [list [expr {[$die xMin] + $margin_x}] [expr {[$die yMin] + $margin_y}] \
    [expr {[$die xMax] - $margin_x}] [expr {[$die yMax] - $margin_y}]]
  lassign $core core_x0 core_y0 core_x1 core_y1
  lassign [dict get $settings MACRO_PLACE_HALO] halo_x halo_y
  set halo_x [expr {round($halo_x * $dbu)}]
  set halo_y [expr {round($halo_y * $dbu)}]

  set keepouts {}
  set placed_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
      set box [$inst getBBox]
      lappend keepouts [list [expr {max($core_x0, [$box xMin] - $halo_x)}] [expr {max($core_y0, [$box yMin] - $halo_y)}] \
        [expr {min($core_x1, [$box xMax] + $halo_x)}] [expr {min($core_y1, [$box yMax] + $halo_y)}]]
    } elseif {![regexp {^sg13g2_(fill|decap)} [$master getName]]} {
      set placed_area [expr {$placed_area + [$master getWidth] * double([$master getHeight])}]
    }
  }

  # Union of the keep-outs, strip by strip between their y edges.
  set edges {}
  foreach box $keepouts {
    lappend edges [lindex $box 1] [lindex $box 3]
  }
  set edges [lsort -integer -unique $edges]
  set blocked 0.0
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set low [lindex $edges $i]
    set high [lindex $edges [expr {$i + 1}]]
    set spans {}
    foreach box $keepouts {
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
        set blocked [expr {$blocked + ($right - $left) * double($high - $low)}]
        set reach $right
      }
    }
  }
  set free_area [expr {($core_x1 - $core_x0) * double($core_y1 - $core_y0) - $blocked}]

  set synthesized_area 0.0
  set netlist [open $::env(FIGURES_NETLIST)]
  foreach line [split [read $netlist] "\n"] {
    if {[regexp {^\s*(\w+)\s+\S+\s*\($} $line -> cell_name]} {
      set master [[ord::get_db] findMaster $cell_name]
      if {$master ne "NULL" && [$master getType] ne "BLOCK"} {
        set synthesized_area [expr {$synthesized_area + [$master getWidth] * double([$master getHeight])}]
      }
    }
  }
  close $netlist
  if {$synthesized_area == 0.0} {
    miss "no standard cell found in $::env(FIGURES_NETLIST)"
  }
  set start [expr {$synthesized_area / $free_area}]
  puts [format "      free area %.0f um2, synthesized cells %.0f um2, placed cells %.0f um2 (%.1f%%)" \
    [expr {$free_area / $dbu / $dbu}] [expr {$synthesized_area / $dbu / $dbu}] \
    [expr {$placed_area / $dbu / $dbu}] [expr {100 * $placed_area / $free_area}]]
  if {abs($start - $target_utilization) > $utilization_tolerance} {
    miss [format "starting utilization %.1f%%, the target is %.0f%%" [expr {100 * $start}] [expr {100 * $target_utilization}]]
  } else {
    puts [format "ok:   starting utilization %.1f%%" [expr {100 * $start}]]
  }

  # PINS
  # PCS pins west with port a above port b, every other signal pin east.
  check_order west {a_* b_*}
  set east 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || [regexp {^[ab]_(rx|tx)_} $name]} {
      continue
    }
    if {[lindex [pin_place $bterm] 0] ne "east"} {
      miss "$name is on the [lindex [pin_place $bterm] 0] edge, planned east"
    } else {
      incr east
    }
  }
  puts "ok:   $east pins on the east edge"
} else {
  # ASPECT
  set aspect [expr {[$die dx] / double([$die dy])}]
  if {$aspect < $min_aspect || $aspect > $max_aspect} {
    miss [format "die aspect %.4f, outside %.1f to %.1f" $aspect $min_aspect $max_aspect]
  } else {
    puts [format "ok:   die aspect %.4f" $aspect]
  }

  # CHANNELS
  # A gap between two facing partitions with no row and no cell in it is a
  # plain channel, and must stay within the specification's 30 um.
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rmh_port_pair"} {
      lappend partitions $inst
    }
  }
  if {[llength $partitions] != 4} {
    miss "[llength $partitions] partitions, 4 planned"
  }
  set plain 0
  foreach first $partitions {
    foreach second $partitions {
      if {[string compare [$first getName] [$second getName]] >= 0} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
      set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
      if {$overlap_x > 0} {
        set gap [list [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}] \
          [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}]]
      } elseif {$overlap_y > 0} {
        set gap [list [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}] \
          [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}]]
      } else {
        continue
      }
      lassign $gap x0 y0 x1 y1
      set width [expr {$overlap_x > 0 ? $y1 - $y0 : $x1 - $x0}]
      set contents 0
      foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
          incr contents
        }
      }
      foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] getType] ne "BLOCK" && [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
          incr contents
        }
      }
      set pair "[$first getName] and [$second getName]"
      if {$contents > 0} {
        puts "      $pair: [um $width] um, holding $contents rows and cells"
      } elseif {$width > $max_channel * $dbu} {
        miss "plain channel between $pair is [um $width] um"
      } else {
        incr plain
        puts "ok:   plain channel between $pair, [um $width] um"
      }
    }
  }

  # PINS
  # Ports 0 to 3 west and 4 to 7 east, each in port order from north, and
  # every other signal pin on the south edge.
  set west {}
  set east {}
  for {set port 0} {$port < 4} {incr port} {
    lappend west "\[rt\]x${port}_*"
    lappend east "\[rt\]x[expr {$port + 4}]_*"
  }
  check_order west $west
  check_order east $east
  set south 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || [regexp {^[rt]x[0-7]_} $name]} {
      continue
    }
    set edge [lindex [pin_place $bterm] 0]
    if {$edge ne "south"} {
      miss "$name is on the $edge edge, planned south"
    } else {
      incr south
    }
  }
  puts "ok:   $south pins on the south edge"
}

# VERDICT
if {$misses > 0} {
  puts "Floorplan figures failed at the $level level: $misses misses"
  exit 1
}
puts "Floorplan figures passed at the $level level"
