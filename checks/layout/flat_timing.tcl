foreach name {FLAT_TOP FLAT_LIBS FLAT_NETLISTS FLAT_SPEFS FLAT_SDC FLAT_LABEL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FLAT ERROR: $name is not set"
    exit 2
  }
}
set label $::env(FLAT_LABEL)

# Every input is checked before reading, because a file that the timer
# cannot open only gives a warning.
set inputs [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_SDC)]
foreach {path spef} $::env(FLAT_SPEFS) {
  lappend inputs $spef
}
foreach file $inputs {
  if {![file readable $file]} {
    puts "FLAT ERROR: $label: $file is missing"
    exit 2
  }
}

# DESIGN
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# CONSTRAINTS
# The clocks are propagated through the built trees of both levels.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# PARASITICS
# The top's own nets come first, then each copy of the partition under its
# instance path.
foreach {path spef} $::env(FLAT_SPEFS) {
  if {$path eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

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
