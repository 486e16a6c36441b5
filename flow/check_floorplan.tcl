# TARGETS
set target_utilization 0.52
set utilization_tolerance 0.02
set target_top_layer Metal5
set target_supply_layer TopMetal1
set target_chains 8
set target_chain_length 1000

# SETTINGS
set settings [dict create]
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
set misses {}
proc miss {text} {
  lappend ::misses $text
  puts "MISS: $text"
}
proc pass {text} {
  puts "ok:   $text"
}

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# The core is taken from the die and the flow's margins, because a DEF has no
# core of its own and the rows beside the SRAMs are cut.
set margin_x [expr {round([dict get $settings CORE_MARGIN_X] * $dbu)}]
set margin_y [expr {round([dict get $settings CORE_MARGIN_Y] * $dbu)}]
set core [odb::Rect]
$core init [expr {[$die xMin] + $margin_x}] [expr {[$die yMin] + $margin_y}] \
  [expr {[$die xMax] - $margin_x}] [expr {[$die yMax] - $margin_y}]
lassign [dict get $settings MACRO_PLACE_HALO] halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]

proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

# ROUTING LAYERS
set max_layer [dict get $settings MAX_ROUTING_LAYER]
if {$max_layer ne $target_top_layer} {
  miss "MAX_ROUTING_LAYER is $max_layer, the target is $target_top_layer"
} else {
  pass "signals route up to $max_layer"
}
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne $target_supply_layer} {
          miss "supply pin [$bterm getName] on [$layer getName]"
        }
      } elseif {[$layer getRoutingLevel] > $top_level} {
        miss "pin [$bterm getName] on [$layer getName], above $target_top_layer"
      }
    }
  }
}

# SUPPLY PINS
# The supply pins must mirror onto themselves about the vertical centre line,
# because the east partitions are mirrored copies.
set axis [expr {[$die xMin] + [$die xMax]}]
set asymmetric 0
set supply_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set centres {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend centres [expr {[$box xMin] + [$box xMax]}]
    }
  }
  foreach centre $centres {
    incr supply_pins
    if {[lsearch -exact -integer $centres [expr {2 * $axis - $centre}]] < 0} {
      incr asymmetric
    }
  }
}
if {$supply_pins == 0} {
  miss "no supply pins"
} elseif {$asymmetric > 0} {
  miss "$asymmetric of $supply_pins supply pin shapes have no mirror image"
} else {
  pass "$supply_pins supply pin shapes on $target_supply_layer, symmetric about the centre line"
}

# MACROS
# Port a owns the north row (R0) and port b the south row (MX), so both rows
# face their pins to the band. Egress is at the west end and ingress at the
# east end, flush with the core.
set macros {}
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  lappend keepouts [list \
    [expr {max([$core xMin], [$box xMin] - $halo_x)}] [expr {max([$core yMin], [$box yMin] - $halo_y)}] \
    [expr {min([$core xMax], [$box xMax] + $halo_x)}] [expr {min([$core yMax], [$box yMax] + $halo_y)}]]
  if {![regexp {u_([ab])_(egress|ingress)} $name -> port unit]} {
    miss "macro $name belongs to no port"
    continue
  }
  set expected_orient [expr {$port eq "a" ? "R0" : "MX"}]
  set expected_y [expr {$port eq "a" ? [$core yMax] - [$box dy] : [$core yMin]}]
  set expected_x [expr {$unit eq "egress" ? [$core xMin] : [$core xMax] - [$box dx]}]
  if {[$inst getOrient] ne $expected_orient} {
    miss "$name is [$inst getOrient], planned $expected_orient"
  } elseif {[$box xMin] != $expected_x || [$box yMin] != $expected_y} {
    miss "$name at ([um [$box xMin]], [um [$box yMin]]), planned ([um $expected_x], [um $expected_y])"
  } else {
    pass "$name at ([um [$box xMin]], [um [$box yMin]]) $expected_orient"
  }
}
if {[llength $macros] != 4} {
  miss "[llength $macros] macros, 4 planned"
}

# Area of the union of the keep-outs, by strips between their y edges.
proc union_area {boxes} {
  set edges {}
  foreach box $boxes {
    lappend edges [lindex $box 1] [lindex $box 3]
  }
  set edges [lsort -integer -unique $edges]
  set area 0
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set low [lindex $edges $i]
    set high [lindex $edges [expr {$i + 1}]]
    set spans {}
    foreach box $boxes {
      if {[lindex $box 1] <= $low && [lindex $box 3] >= $high} {
        lappend spans [list [lindex $box 0] [lindex $box 2]]
      }
    }
    set covered 0
    set reach -1
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span left right
      set left [expr {max($left, $reach)}]
      if {$right > $left} {
        set covered [expr {$covered + $right - $left}]
        set reach $right
      }
    }
    set area [expr {$area + $covered * double($high - $low)}]
  }
  return $area
}

# KEEP-OUTS
set intruders 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      if {$intruders < 5} {
        puts "      [$inst getName] inside a macro halo"
      }
      incr intruders
      break
    }
  }
}
if {$intruders > 0} {
  miss "$intruders cells inside the macro halos of [dict get $settings MACRO_PLACE_HALO] um"
} else {
  pass "no cell inside the macro halos of [dict get $settings MACRO_PLACE_HALO] um"
}

# UTILIZATION
# The starting utilization counts the synthesized standard cells against the
# core area outside the SRAMs and their halos.
set free_area [expr {[$core dx] * double([$core dy]) - [union_area $keepouts]}]
set synthesized_area 0.0
set netlist [open $::env(CHECK_NETLIST)]
foreach line [split [read $netlist] "\n"] {
  if {[regexp {^\s*(\w+)\s+\S+\s*\($} $line -> cell_name]} {
    set master [[ord::get_db] findMaster $cell_name]
    if {$master ne "NULL" && [$master getType] ne "BLOCK"} {
      set synthesized_area [expr {$synthesized_area + [$master getWidth] * double([$master getHeight])}]
    }
  }
}
close $netlist
set start [expr {$synthesized_area / $free_area}]
set placed [expr {$cell_area / $free_area}]
set start_setting [dict get $settings START_UTILIZATION]
if {abs($start - $target_utilization) > $utilization_tolerance} {
  miss "starting utilization [format %.3f $start], the target is $target_utilization"
} elseif {$start_setting != $target_utilization} {
  miss "START_UTILIZATION is $start_setting, the target is $target_utilization"
} else {
  pass "starting utilization [format %.3f $start] of [format %.0f [expr {$free_area / $dbu / $dbu}]] um2 free"
}
puts "      placed utilization [format %.3f $placed] with [llength [$block getInsts]] instances"

# PINS
# PCS pins on the west edge, port a above port b, and all other signal pins
# on the east edge, all within the logic band.
set band_bottom [expr {[$core yMin] + $halo_y}]
set band_top [expr {[$core yMax] - $halo_y}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box yMin] == [$core yMin]} {
    set band_bottom [expr {max($band_bottom, [$box yMax] + $halo_y)}]
  } else {
    set band_top [expr {min($band_top, [$box yMin] - $halo_y)}]
  }
}
set lowest_a $band_top
set highest_b $band_bottom
set pin_misses 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set pcs [regexp {^([ab])_(rx|tx)_} $name -> port]
  set side [expr {$pcs ? "west" : "east"}]
  set on_side [expr {$pcs ? [$box xMin] == [$die xMin] : [$box xMax] == [$die xMax]}]
  if {!$on_side || $y < $band_bottom || $y > $band_top} {
    if {$pin_misses < 5} {
      puts "      $name at ([um [$box xMin]], [um $y]) is not on the $side edge within the band"
    }
    incr pin_misses
  }
  if {$pcs && $port eq "a"} {
    set lowest_a [expr {min($lowest_a, $y)}]
  } elseif {$pcs} {
    set highest_b [expr {max($highest_b, $y)}]
  }
}
if {$pin_misses > 0} {
  miss "$pin_misses pins off their edge or outside the band"
} elseif {$lowest_a <= $highest_b} {
  miss "port a PCS pins are not all above port b"
} else {
  pass "pins on their edges within the band ([um $band_bottom] to [um $band_top] um)"
}

# SCAN CHAINS
# Each chain is traced from its scan input through scan data pins and any
# buffers to its scan output.
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  } elseif {[regexp {^sg13g2_(df|dl[hl])} $master_name]} {
    incr plain_flops
  }
}
if {$plain_flops > 0} {
  miss "$plain_flops registers are not scan flops"
}
set chain_count [dict get $settings SCAN_CHAINS]
if {$chain_count != $target_chains} {
  miss "SCAN_CHAINS is $chain_count, the target is $target_chains"
}
if {[dict get $settings SCAN_MAX_LENGTH] > $target_chain_length} {
  miss "SCAN_MAX_LENGTH is over $target_chain_length"
}
set chained 0
set longest 0
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set last ""
  set end ""
  while {$net ne "NULL" && $length <= $target_chain_length + 1} {
    set next "NULL"
    set nets [list $net]
    for {set hop 0} {$hop < [llength $nets] && $hop < 64 && $next eq "NULL" && $end eq ""} {incr hop} {
      set current [lindex $nets $hop]
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq "scan_out\[$index\]"} {
          set end [$bterm getName]
        }
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          set next [[$inst findITerm Q] getNet]
          set last [$inst getName]
          incr length
          break
        }
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
    if {$end ne ""} {
      break
    }
    set net $next
  }
  if {$end eq ""} {
    miss "chain $index does not reach scan_out\[$index\] (traced $length flops)"
  } elseif {$length > $target_chain_length} {
    miss "chain $index holds $length flops"
  } elseif {[string match [dict get $settings SCAN_LAST_EXCLUDE] $last]} {
    miss "chain $index ends on $last, a synchronizer first stage"
  }
  set chained [expr {$chained + $length}]
  set longest [expr {max($longest, $length)}]
}
if {$index != $target_chains} {
  miss "$index chains, the target is $target_chains"
}
if {$chained != $scan_flops} {
  miss "$chained of $scan_flops scan flops are on a chain"
} else {
  pass "$index chains hold all $scan_flops scan flops, the longest $longest"
}

# VERDICT
if {[llength $misses] > 0} {
  puts "Floorplan check failed: [llength $misses] misses"
  exit 1
}
puts "Floorplan check passed"
