foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OVER-CAPACITY EDGES
# The router writes its congestion report in the form of a DRC report, so
# its edges load as markers.
set edges 0
if {[file exists $::env(PICTURE_CONGESTION)] && [file size $::env(PICTURE_CONGESTION)] > 0} {
  set category [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] Congestion $::env(PICTURE_CONGESTION)]
  set edges [$category getMarkerCount]
}
puts "congestion_picture.tcl: $edges gcell edges over capacity"

# PLACEMENT DENSITY
# Standard-cell area over the free area of each 40 um bin, and of each part
# of the partition's floorplan: the bands north and south of the SRAM strip,
# the outer and inner columns and the two pin channels.
set bin [expr {40 * $dbu}]
set die [$block getDieArea]
set columns [expr {([$die dx] + $bin - 1) / $bin}]
set rows [expr {([$die dy] + $bin - 1) / $bin}]
array set used {}
array set blocked {}
proc add_box {name x0 y0 x1 y1} {
  upvar #0 $name grid
  set bin $::bin
  for {set column [expr {$x0 / $bin}]} {$column * $bin < $x1} {incr column} {
    for {set row [expr {$y0 / $bin}]} {$row * $bin < $y1} {incr row} {
      set width [expr {min($x1, ($column + 1) * $bin) - max($x0, $column * $bin)}]
      set height [expr {min($y1, ($row + 1) * $bin) - max($y0, $row * $bin)}]
      if {$width > 0 && $height > 0} {
        set key $column,$row
        set grid($key) [expr {[info exists grid($key)] ? $grid($key) + double($width) * $height : double($width) * $height}]
      }
    }
  }
}
set srams {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    if {[string match RM_* [[$inst getMaster] getName]]} {
      lappend srams [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  } elseif {![string match sg13g2_fill* [[$inst getMaster] getName]]} {
    add_box used [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    set box [$blockage getBBox]
    add_box blocked [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
set full 0
set worst 0.0
set worst_bin ""
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set key $column,$row
    set free [expr {double($bin) * $bin - ([info exists blocked($key)] ? $blocked($key) : 0)}]
    if {$free < 0.25 * $bin * $bin || ![info exists used($key)]} {
      continue
    }
    set density [expr {min(1.0, $used($key) / $free)}]
    if {$density > 0.9} {
      incr full
    }
    if {$density > $worst} {
      set worst $density
      set worst_bin [format "(%.0f, %.0f)" [expr {$column * 40.0}] [expr {$row * 40.0}]]
    }
  }
}
puts [format "congestion_picture.tcl: densest 40 um bin %.0f%% at %s um, %d bins over 90%%" [expr {100 * $worst}] $worst_bin $full]

if {[llength $srams] == 4} {
  set srams [lsort -integer -index 0 $srams]
  set core [$block getCoreArea]
  set halo [expr {10 * $dbu}]
  set strip_bottom [expr {[lindex $srams 0 1] - $halo}]
  set strip_top [expr {[lindex $srams 0 3] + $halo}]
  set parts [list \
    "north band" [$core xMin] $strip_top [$core xMax] [$core yMax] \
    "south band" [$core xMin] [$core yMin] [$core xMax] $strip_bottom \
    "outer column" [$core xMin] $strip_bottom [expr {[lindex $srams 0 0] - $halo}] $strip_top \
    "first pin channel" [expr {[lindex $srams 0 2] + 2 * $halo}] $strip_bottom [expr {[lindex $srams 1 0] - 2 * $halo}] $strip_top \
    "second pin channel" [expr {[lindex $srams 2 2] + 2 * $halo}] $strip_bottom [expr {[lindex $srams 3 0] - 2 * $halo}] $strip_top \
    "inner column" [expr {[lindex $srams 3 2] + $halo}] $strip_bottom [$core xMax] $strip_top]
  foreach {name x0 y0 x1 y1} $parts {
    set area 0.0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "BLOCK" || [string match sg13g2_fill* [[$inst getMaster] getName]]} {
        continue
      }
      set box [$inst getBBox]
      set width [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
      set height [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
      if {$width > 0 && $height > 0} {
        set area [expr {$area + double($width) * $height}]
      }
    }
    puts [format "congestion_picture.tcl: %-18s %7.1f x %6.1f um, cells %5.1f%%" $name \
      [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] [expr {100 * $area / (double($x1 - $x0) * ($y1 - $y0))}]]
  }
}

# PICTURE
# About 1.5 um a pixel, supply nets hidden, the over-capacity edges as
# markers
set width [expr {[$die dx] / double($dbu)}]
save_image -resolution [expr {$width / 960.0}] -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(PICTURE_PNG)
