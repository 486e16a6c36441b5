# LIMITS
# IHP TM2.bR: 5 um between TopMetal2 lines where one is wider than 5 um and
# they run side by side for more than 50 um.
set layer_name TopMetal2
set wide_width 5.0
set min_space 5.0
set min_run 50.0

foreach name {TM2_DEF TM2_LEFS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "TM2 ERROR: $name is not set"
    exit 2
  }
}
foreach file [concat $::env(TM2_LEFS) $::env(TM2_DEF)] {
  if {![file readable $file]} {
    puts "TM2 ERROR: $file is missing"
    exit 2
  }
}

# LAYOUT
foreach lef $::env(TM2_LEFS) {
  read_lef $lef
}
read_def $::env(TM2_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer $layer_name]
if {$layer eq "NULL"} {
  puts "TM2 ERROR: no layer $layer_name"
  exit 2
}

# SHAPES
# Special wires and pin shapes, each as {net x0 y0 x1 y1}.
set shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend shapes [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $layer} {
        lappend shapes [list [[$bterm getNet] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
# Signal wires are not read into the shapes above, so any on this layer
# fails the check rather than go unmeasured.
set signal_wires 0
set in_nets 0
set def [open $::env(TM2_DEF)]
while {[gets $def line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    break
  } elseif {$in_nets && [regexp "\\m$layer_name\\M" $line]} {
    incr signal_wires
  }
}
close $def

if {[llength $shapes] == 0} {
  puts "TM2 ERROR: no $layer_name shapes in $::env(TM2_DEF)"
  exit 2
}

# Pieces of one line on the same net are joined along their run, so that a
# strap cut into segments counts with its whole length.
proc join_runs {shapes} {
  set groups [dict create]
  foreach shape $shapes {
    lassign $shape net x0 y0 x1 y1
    if {$x1 - $x0 >= $y1 - $y0} {
      dict lappend groups [list $net h $y0 $y1] [list $x0 $x1]
    } else {
      dict lappend groups [list $net v $x0 $x1] [list $y0 $y1]
    }
  }
  set joined {}
  dict for {key spans} $groups {
    lassign $key net direction low high
    set start ""
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span from to
      if {$start ne "" && $from <= $end} {
        set end [expr {max($end, $to)}]
        continue
      }
      if {$start ne ""} {
        lappend joined [line $net $direction $low $high $start $end]
      }
      set start $from
      set end $to
    }
    lappend joined [line $net $direction $low $high $start $end]
  }
  return $joined
}
proc line {net direction low high start end} {
  if {$direction eq "h"} {
    return [list $net $start $low $end $high]
  }
  return [list $net $low $start $high $end]
}
set lines [join_runs $shapes]

# PAIRS
set wide [expr {round($wide_width * $dbu)}]
set space [expr {round($min_space * $dbu)}]
set run [expr {round($min_run * $dbu)}]
set misses 0
set closest ""
set count [llength $lines]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $lines $i] net_a ax0 ay0 ax1 ay1
  set width_a [expr {min($ax1 - $ax0, $ay1 - $ay0)}]
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    lassign [lindex $lines $j] net_b bx0 by0 bx1 by1
    set width_b [expr {min($bx1 - $bx0, $by1 - $by0)}]
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {$gap_x < 0 && $gap_y < 0 && $net_a ne $net_b} {
      incr misses
      puts "MISS: $net_a and $net_b overlap near ([expr {max($ax0, $bx0) / double($dbu)}], [expr {max($ay0, $by0) / double($dbu)}])"
      continue
    }
    if {max($width_a, $width_b) <= $wide} {
      continue
    }
    # Side by side means a gap across one axis and an overlap along the other.
    if {$gap_y > 0 && $gap_x < 0} {
      set gap $gap_y
      set overlap [expr {-$gap_x}]
    } elseif {$gap_x > 0 && $gap_y < 0} {
      set gap $gap_x
      set overlap [expr {-$gap_y}]
    } else {
      continue
    }
    if {$overlap <= $run} {
      continue
    }
    if {$closest eq "" || $gap < $closest} {
      set closest $gap
    }
    if {$gap < $space} {
      incr misses
      puts [format "MISS: %s and %s are %.3f um apart over %.1f um near (%.2f, %.2f)" $net_a $net_b \
        [expr {$gap / double($dbu)}] [expr {$overlap / double($dbu)}] \
        [expr {max($ax0, $bx0) / double($dbu)}] [expr {max($ay0, $by0) / double($dbu)}]]
    }
  }
}

# VERDICT
set wide_lines 0
foreach line $lines {
  lassign $line net x0 y0 x1 y1
  if {min($x1 - $x0, $y1 - $y0) > $wide} {
    incr wide_lines
  }
}
puts "$layer_name: [llength $shapes] shapes in [llength $lines] lines, $wide_lines wider than $wide_width um"
if {$closest ne ""} {
  puts [format "closest lines running side by side over %.0f um: %.3f um apart" $min_run [expr {$closest / double($dbu)}]]
}
if {$signal_wires > 0} {
  incr misses
  puts "MISS: $signal_wires signal wire segments on $layer_name, which this check does not measure"
}
if {$misses > 0} {
  puts "TopMetal2 spacing check failed: $misses misses"
  exit 1
}
puts "TopMetal2 spacing check passed"
