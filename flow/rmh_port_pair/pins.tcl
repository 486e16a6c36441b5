set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# LOGIC BAND
# Pins stay between the SRAM rows and their halos, where the logic sits.
set sram_height 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set sram_height [expr {max($sram_height, [[$inst getMaster] getHeight])}]
  }
}
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set band_bottom [expr {[$core yMin] + $sram_height + round($halo_y * $dbu)}]
set band_top [expr {[$core yMax] - $sram_height - round($halo_y * $dbu)}]
set band_height [expr {$band_top - $band_bottom}]

# The flow sources this file inside a procedure, so the settings that
# place_column reads are global.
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
# West edge, port a in the upper half of the band and port b in the lower.
set pcs_bundle {rx_valid rx_data* rx_last rx_ready rx_pause tx_valid tx_data* tx_last tx_ready}
set band_middle [expr {$band_bottom + $band_height / 2}]
foreach port {a b} top [list $band_top $band_middle] bottom [list $band_middle $band_bottom] {
  set patterns {}
  foreach signal $pcs_bundle {
    lappend patterns ${port}_$signal
  }
  place_column [port_names $patterns] west $top $bottom
}

# TOP SIDE
# East edge, facing the die centre. Port a signals above, port b below, and
# the broadcast, clock, reset and scan ports shared between them.
set shared_top [expr {$band_bottom + round(0.6 * $band_height)}]
set shared_bottom [expr {$band_bottom + round(0.4 * $band_height)}]
foreach port {a b} top [list $band_top $shared_bottom] bottom [list $shared_top $band_bottom] {
  set patterns [list hd_${port}_valid hd_${port}_data* gnt_${port} cr_${port} ev_${port}_* cfg_${port}_*]
  place_column [port_names $patterns] east $top $bottom
}
set shared_patterns {bc_valid bc_wen* bc_data* scan_en scan_in* clk_core rst_core_n scan_out*}
place_column [port_names $shared_patterns] east $shared_top $shared_bottom

# Every port must have been placed by the lists above.
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins.tcl: port [$bterm getName] has no place"
  }
}
