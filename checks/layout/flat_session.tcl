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
