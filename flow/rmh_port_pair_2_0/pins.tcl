# PINS
# PCS pins on the west edge, port a over the north half and port b over the
# south half, each in bus order from north. At the pitch that this gives
# (about 6.5 um) the top's die-edge strip has room for the port buffers and
# their wires; packed into the bands, the pins were 1.5 um apart and the
# strip's global route overflowed. Every other signal pin on the east edge,
# in a span centred on the core's mid-height: port a's top-side signals
# above, the shared broadcast, clock, reset and scan ports in the middle,
# port b's below.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set ::pin_layer Metal3
set layer [[ord::get_db_tech] findLayer $::pin_layer]
set ::track_pitch [$layer getPitchY]
set ::pin_width [$layer getWidth]
set ::pin_length [expr {4 * $::pin_width}]
set ::pin_block $block

# Spreads the ports in the given order from the top of a segment downwards,
# each on a routing track.
proc place_column {names side top bottom} {
  global pin_block pin_layer track_pitch pin_width pin_length
  set dbu [$pin_block getDbUnitsPerMicron]
  set die [$pin_block getDieArea]
  set count [llength $names]
  set step [expr {($top - $bottom) / ($count + 1)}]
  if {$step < 2 * $track_pitch} {
    error "pins.tcl: $count pins do not fit between [expr {$bottom / double($dbu)}] and [expr {$top / double($dbu)}] um"
  }
  if {$side eq "west"} {
    set x [expr {[$die xMin] + $pin_length / 2}]
  } else {
    set x [expr {[$die xMax] - $pin_length / 2}]
  }
  set y $top
  foreach name $names {
    set y [expr {$y - $step}]
    set track_y [expr {($y / $track_pitch) * $track_pitch}]
    place_pin -pin_name $name -layer $pin_layer \
      -location [list [expr {$x / double($dbu)}] [expr {$track_y / double($dbu)}]] \
      -pin_size [list [expr {$pin_length / double($dbu)}] [expr {$pin_width / double($dbu)}]] \
      -force_to_die_boundary
  }
}

# Port names in bus order, so that bits of one bus stay side by side.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matches {}
    foreach port [get_ports $pattern] {
      lappend matches [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $matches]
  }
  return $names
}

# PCS SIDE
set pcs_bundle {rx_valid rx_data* rx_last rx_ready rx_pause tx_valid tx_data* tx_last tx_ready}
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach port {a b} top [list [$core yMax] $middle] bottom [list $middle [$core yMin]] {
  set patterns {}
  foreach signal $pcs_bundle {
    lappend patterns ${port}_$signal
  }
  place_column [port_names $patterns] west $top $bottom
}

# TOP SIDE
# Six tracks a pin, centred on the core's mid-height, so that the boundary
# nets spread over about 410 um of the top's centre column. At three tracks
# the column's global route was 121% full beside the north partitions' pins.
set groups {}
foreach port {a b} {
  dict set groups $port [port_names [list hd_${port}_valid hd_${port}_data* gnt_${port} cr_${port} ev_${port}_* cfg_${port}_*]]
}
dict set groups shared [port_names {bc_valid bc_wen* bc_data* scan_en scan_in* clk_core rst_core_n scan_out*}]
set pitch [expr {6 * $::track_pitch}]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set count_a [llength [dict get $groups a]]
set count_shared [llength [dict get $groups shared]]
set count_b [llength [dict get $groups b]]
set shared_top [expr {$middle + ($count_shared + 1) * $pitch / 2}]
set shared_bottom [expr {$middle - ($count_shared + 1) * $pitch / 2}]
set a_top [expr {$shared_top + ($count_a + 1) * $pitch}]
set b_bottom [expr {$shared_bottom - ($count_b + 1) * $pitch}]
place_column [dict get $groups a] east $a_top $shared_top
place_column [dict get $groups shared] east $shared_top $shared_bottom
place_column [dict get $groups b] east $shared_bottom $b_bottom
puts "pins.tcl: top-side pins from [format %.2f [expr {$b_bottom / double($dbu)}]] to [format %.2f [expr {$a_top / double($dbu)}]] um"

# Every port must have been placed by the lists above.
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins.tcl: port [$bterm getName] has no place"
  }
}
