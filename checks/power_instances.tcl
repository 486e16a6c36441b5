foreach name {POWER_LIBS POWER_NETLISTS POWER_TOP POWER_PARTITION POWER_SDC POWER_TOP_SPEF POWER_PARTITION_SPEF
              POWER_VCD POWER_SCOPE POWER_WINDOWS POWER_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "POWER INSTANCES FAIL: $name is not set"
    exit 2
  }
}

# A file that the timer cannot open is only a warning, so each is checked here.
foreach file [concat $::env(POWER_LIBS) $::env(POWER_NETLISTS) $::env(POWER_SDC) $::env(POWER_TOP_SPEF) \
                $::env(POWER_PARTITION_SPEF) $::env(POWER_VCD)] {
  if {![file readable $file]} {
    puts "POWER INSTANCES FAIL: $file is missing"
    exit 2
  }
}

# DESIGN
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(POWER_TOP)
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
set partitions {}
foreach instance [get_cells -quiet -filter "ref_name == $::env(POWER_PARTITION)" *] {
  lappend partitions [get_full_name $instance]
}
if {[llength $partitions] == 0} {
  puts "POWER INSTANCES FAIL: no instance of $::env(POWER_PARTITION) in $::env(POWER_TOP)"
  exit 2
}
puts "partitions: $partitions"
read_spef $::env(POWER_TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(POWER_PARTITION_SPEF)
}

# LEAF CELLS
set cells [get_cells -hierarchical -filter "is_hierarchical == false" *]
foreach cell $cells {
  set reference([string map {\\ {}} [get_full_name $cell]]) [get_property $cell ref_name]
}
puts "leaf cells: [llength $cells]"

# WINDOWS
# One table a window, in the columns of sign-off's instance table. Every
# instance must come back from the report, and every pin must have its
# activity from the dump.
foreach {window begin end} $::env(POWER_WINDOWS) {
  read_vcd -scope $::env(POWER_SCOPE) -begin_time $begin -end_time $end -nets $::env(POWER_VCD)
  sta::with_output_to_variable annotation {
    report_activity_annotation
  }
  if {![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
    puts "POWER INSTANCES FAIL: $window: no unannotated count in the activity report"
    exit 2
  }
  if {$unannotated > 0} {
    puts "POWER INSTANCES FAIL: $window: $unannotated pins without activity from the dump"
    exit 2
  }
  puts "$window window $begin to $end, unannotated pins $unannotated"

  sta::with_output_to_variable text {
    report_power -instances $cells -digits 8
  }
  set table [open $::env(POWER_OUT)/${window}_instances.tsv w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  set count 0
  set total 0.0
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> internal switching leakage power name]
        || ![string is double -strict $power]} {
      continue
    }
    set name [string map {\\ {}} $name]
    if {![info exists reference($name)]} {
      puts "POWER INSTANCES FAIL: $window: unknown instance '$name' in the power report"
      exit 2
    }
    puts $table [join [list $name $reference($name) \
                         $internal $switching $leakage $power] \t]
    set total [expr {$total + $power}]
    incr count
  }
  close $table
  if {$count != [llength $cells]} {
    puts "POWER INSTANCES FAIL: $window: $count of [llength $cells] instances in the power report"
    exit 2
  }
  if {[array size reference] != $count} {
    puts "POWER INSTANCES FAIL: $window: [array size reference] names for $count instances"
    exit 2
  }
  puts [format "POWER INSTANCES %s: %d instances, %.6e W" $window $count $total]
}
