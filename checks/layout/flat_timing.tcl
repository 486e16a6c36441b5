source [file join [file dirname [info script]] flat_session.tcl]

# RESULTS
# A driver counts as unannotated only where its net has a load, because the
# SRAMs' unused read ports have no net.
sta::with_output_to_variable text {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $text -> listed]} {
  puts $text
  puts "FLAT ERROR: $label: no annotation count in the report"
  exit 2
}
set unannotated 0
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [regexp {^Found } $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    puts "FLAT ERROR: $label: unparsed annotation line '$name'"
    exit 2
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    if {$unannotated < 10} {
      puts "unannotated: $name"
    }
    incr unannotated
  }
}
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 3
puts [format "FLAT %s setup %.3f hold %.3f unannotated %d" $label \
  [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] $unannotated]

# PATHS THROUGH GIVEN PINS
# The worst setup and hold path through FLAT_THROUGH, such as a netlist
# change's cells, when it is set.
if {[info exists ::env(FLAT_THROUGH)] && $::env(FLAT_THROUGH) ne ""} {
  set pins [get_pins -quiet $::env(FLAT_THROUGH)]
  if {[llength $pins] == 0} {
    puts "FLAT ERROR: $label: no pin matches $::env(FLAT_THROUGH)"
    exit 2
  }
  set through {}
  foreach side {max min} {
    set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1]
    if {[llength $ends] == 0} {
      puts "FLAT ERROR: $label: no timed path through $::env(FLAT_THROUGH)"
      exit 2
    }
    lappend through [sta::time_sta_ui [[lindex $ends 0] slack]]
    report_checks -through $pins -path_delay $side -format full_clock_expanded -digits 3
  }
  puts [format "THROUGH %s setup %.3f hold %.3f" $label {*}$through]
}
