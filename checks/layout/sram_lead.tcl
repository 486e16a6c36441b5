# SESSION
foreach lib $::env(LEAD_LIBS) {
  read_liberty $lib
}
read_db $::env(LEAD_DB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(LEAD_SPEF)] 1]
read_spef $::env(LEAD_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(LEAD_SDC)

proc rising_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    puts "SRAM LEAD ERROR: no rising clock arrival at $pin"
    exit 1
  }
  return $late
}

# LEAD OF EACH SRAM
# The SRAM's clock pin against the clock pins of the registers that drive
# its address, data and control pins: the earliest of them, which bounds
# hold at the SRAM inputs, and their mean. The worst hold slack into the
# SRAM's pins is read beside it.
set srams [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist"]
if {[llength $srams] == 0} {
  puts "SRAM LEAD ERROR: no SRAM in $::env(LEAD_DB)"
  exit 1
}
set least ""
foreach sram $srams {
  set name [get_full_name $sram]
  set inputs [get_pins -quiet [lmap pattern {A_ADDR* A_DIN* A_MEN A_WEN A_REN B_ADDR* B_MEN B_WEN B_REN} {string cat $name / $pattern}]]
  set clocks {}
  foreach pin [get_fanin -to $inputs -startpoints_only] {
    if {[string match */CLK [get_full_name $pin]]} {
      lappend clocks [get_full_name $pin]
    }
  }
  if {[llength $clocks] == 0} {
    puts "SRAM LEAD ERROR: no register drives $name"
    exit 1
  }
  set sram_arrival [rising_arrival $name/A_CLK]
  set earliest ""
  set total 0.0
  foreach pin [lsort -unique $clocks] {
    set arrival [rising_arrival $pin]
    set total [expr {$total + $arrival}]
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival $pin]
    }
  }
  set path [lindex [find_timing_paths -to $inputs -path_delay min] 0]
  set hold [expr {$path eq "" ? "none" : [format %+.3f [get_property $path slack]]}]
  set lead [expr {[lindex $earliest 0] - $sram_arrival}]
  set least [expr {$least eq "" ? $lead : min($least, $lead)}]
  puts [format "SRAM LEAD %s %s: clock %.3f ns, registers from %.3f (%s) mean %.3f ns, lead %.3f ns, hold into its pins %s ns" \
    $::env(LEAD_LABEL) $name $sram_arrival [lindex $earliest 0] [lindex $earliest 1] \
    [expr {$total / [llength [lsort -unique $clocks]]}] $lead $hold]
}
puts [format "SRAM LEAD %s: least %.3f ns" $::env(LEAD_LABEL) $least]
