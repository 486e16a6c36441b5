# DRIVERS OF LARGE INVERTERS AND BUFFERS
# Timing repair can leave a drive-1 inverter or buffer in front of one of
# drive 8 or more, whose input then switches slowly, and the extracted slew
# behind the large cell came out a quarter above the estimate (0.756 ns at a
# flop of the sequencer in run top22_03). Such a driver is sized to drive 4.
set block [ord::get_db_block]
set resized 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(inv|buf)_1$} $master -> kind] || [$inst isDoNotTouch]} {
    continue
  }
  set output [$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach load [$net getITerms] {
    if {[regexp {^sg13g2_(inv|buf)_(8|16)$} [[[$load getInst] getMaster] getName]]} {
      replace_cell [$inst getName] sg13g2_${kind}_4
      incr resized
      break
    }
  }
}
puts "post_global_route.tcl: $resized drivers of large inverters and buffers sized up"

source $::env(TOP21_POST_GLOBAL_ROUTE_TCL)
