# SCAN TWINS
set block [ord::get_db_block]
set db [ord::get_db]
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  error "scan_swap.tcl: no net on port $::env(SCAN_ENABLE_PORT)"
}
set enable_net [$enable_port getNet]

# SWAP
# Each flop is rebuilt as its scan twin under the same name. The scan data
# pins stay open until the chains are stitched after global placement.
set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    if {[regexp {^sg13g2_(df|dl[hl])} $master_name]} {
      lappend plain "[$inst getName] ($master_name)"
    }
    continue
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $enable_net
  incr swapped
}

# Every register must be a scan flop, so a latch or an unmapped flop stops here.
foreach entry $plain {
  puts "Error: no scan twin for $entry"
}
if {[llength $plain] > 0} {
  error "scan_swap.tcl: [llength $plain] registers have no scan twin"
}
puts "scan_swap.tcl: $swapped flip-flops replaced by scan flip-flops"
