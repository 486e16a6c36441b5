# SESSION
foreach lib $::env(BOUNDARY_LIBS) {
  read_liberty $lib
}
read_db $::env(BOUNDARY_DB)
set ::clock_tree_built 1
read_sdc $::env(BOUNDARY_SDC)
read_spef $::env(BOUNDARY_SPEF)

set line {}
foreach prefix {hd_ gnt_ bc_ cr_ ev_ cfg_} {
  set pins [get_pins -quiet u_pair*/${prefix}*]
  if {[llength $pins] == 0} {
    puts "BOUNDARY SLACK ERROR: no partition pin $prefix*"
    exit 1
  }
  set setup [get_property [lindex [find_timing_paths -through $pins -path_delay max] 0] slack]
  set hold [get_property [lindex [find_timing_paths -through $pins -path_delay min] 0] slack]
  if {$setup eq "" || $hold eq ""} {
    puts "BOUNDARY SLACK ERROR: no timed path through $prefix*"
    exit 1
  }
  lappend line [format "%s setup %.3f hold %.3f" $prefix $setup $hold]
}
puts "BOUNDARY SLACK $::env(BOUNDARY_LABEL): [join $line {, }] ns"
