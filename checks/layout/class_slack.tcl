# SESSION
foreach lib $::env(CLASS_LIBS) {
  read_liberty $lib
}
read_db $::env(CLASS_DB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(CLASS_SPEF)] 1]
read_spef $::env(CLASS_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(CLASS_SDC)

# CLASSES
# The worst setup path of each class, matched by its start and end pins or
# ports, either of which may be a dash for any. A class that matches no
# timed path fails the run.
proc ::class_objects {pattern} {
  set objects [get_ports -quiet $pattern]
  if {[llength $objects] == 0} {
    set objects [get_pins -quiet $pattern]
  }
  return $objects
}

set file [open $::env(CLASS_TABLE)]
set lines [lrange [split [string trim [read $file]] "\n"] 1 end]
close $file
set failed 0
foreach line $lines {
  lassign [split $line "\t"] level class from to
  if {$level ne $::env(CLASS_LEVEL)} {
    continue
  }
  set options {}
  foreach {option pattern} [list -from $from -to $to] {
    if {$pattern ne "-"} {
      lappend options $option [::class_objects $pattern]
      if {[llength [lindex $options end]] == 0} {
        puts "CLASS ERROR: $class matches nothing at $option $pattern"
        incr failed
      }
    }
  }
  if {[lsearch -exact [lmap {option objects} $options {llength $objects}] 0] >= 0} {
    continue
  }
  set path [lindex [find_timing_paths {*}$options -path_delay max] 0]
  if {$path eq ""} {
    puts "CLASS ERROR: $class has no timed path"
    incr failed
    continue
  }
  puts [format "CLASS %-48s %+.3f ns  %s to %s" $class [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
exit [expr {$failed > 0}]
