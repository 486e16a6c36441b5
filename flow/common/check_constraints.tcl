# DESIGN
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

# UNMATCHED OBJECTS
# Each object query of the SDC is wrapped so that an empty answer is recorded.
# A query written with -quiet may match nothing.
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::sta::$query ::sta::unchecked_$query
  proc ::sta::$query {args} [string map [list QUERY $query] {
    set result [::sta::unchecked_QUERY -quiet {*}$args]
    if {[llength $result] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $result
  }]
  catch {rename ::$query {}}
  proc ::$query {args} [string map [list QUERY $query] {
    return [::sta::QUERY {*}$args]
  }]
}

read_sdc $::env(CHECK_SDC_FILE)

foreach miss $::unmatched {
  puts "Error: constraint matches nothing: $miss"
}

# UNCONSTRAINED ENDPOINTS
set clean [check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops]

if {[llength $::unmatched] > 0 || !$clean} {
  puts "Error: constraints check failed ([llength $::unmatched] unmatched queries, check_setup clean $clean)"
  exit 1
}
puts "Constraints check passed: every query matched and every endpoint is constrained"
