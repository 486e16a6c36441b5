set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] .. rmh_top edges.tcl]
source [file join [file dirname [info script]] .. common scan_end.tcl]
set band_top [lindex [partition_edges] 2]

# FLOPS BY CLOCK
# Two chains take the core flops and one the fabric flops. The band is walked
# in upright strips from west to east, then the column in level strips from
# south to north, and the core walk is cut in two halves.
set fabric_flops {}
foreach cell [all_registers -clock clk_fabric -cells] {
  dict set fabric_flops [[sta::sta_to_db_inst $cell] getName] 1
}

set core_entries {}
set fabric_entries {}
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] eq "NULL" } {
    continue
  }
  lassign [$inst getLocation] x y
  if { $y < $band_top } {
    set strip [expr { $x / (20 * $dbu) }]
    set key [list 0 $strip [expr { $strip % 2 ? -$y : $y }]]
  } else {
    set strip [expr { int(($y - $band_top) / (7.56 * $dbu)) }]
    set key [list 1 $strip [expr { $strip % 2 ? -$x : $x }]]
  }
  if { [dict exists $fabric_flops [$inst getName]] } {
    lappend fabric_entries [list $key $inst]
  } else {
    lappend core_entries [list $key $inst]
  }
}

proc compare_keys { a b } {
  foreach p [lindex $a 0] q [lindex $b 0] {
    if { $p != $q } {
      return [expr { $p < $q ? -1 : 1 }]
    }
  }
  return 0
}

proc walk_order { entries } {
  lmap entry [lsort -command compare_keys $entries] { lindex $entry 1 }
}

# STITCHING
# The scan output was tied low until now, and its tie cell goes once nothing
# else hangs on it.
proc stitch_chain { bit flops } {
  set block [ord::get_db_block]
  set flops [end_on_reset_flop $flops *stage1*]

  set scan_in [$block findBTerm "scan_in\[$bit\]"]
  set previous [$scan_in getNet]
  if { $previous eq "NULL" } {
    set previous [odb::dbNet_create $block "scan_in_$bit"]
    $scan_in connect $previous
  }
  set index 0
  foreach flop $flops {
    [$flop findITerm SCD] connect $previous
    set output [$flop findITerm Q]
    set previous [$output getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block "scan_chain_${bit}_$index"]
      $output connect $previous
    }
    incr index
  }

  set scan_out [$block findBTerm "scan_out\[$bit\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  if { [llength [$tied getBTerms]] == 0 } {
    foreach iterm [$tied getITerms] {
      if { [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]] } {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if { [llength [$tied getITerms]] == 0 } {
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $previous
  if { [llength $flops] > 1000 } {
    utl::error FLW 904 "Chain $bit has [llength $flops] flops, over 1,000."
  }
  puts "Chain $bit: [llength $flops] flops, last [[lindex $flops end] getName]"
}

set core_order [walk_order $core_entries]
set half [expr { [llength $core_order] / 2 }]
stitch_chain 32 [lrange $core_order 0 [expr { $half - 1 }]]
stitch_chain 33 [lrange $core_order $half end]
stitch_chain 34 [walk_order $fabric_entries]
